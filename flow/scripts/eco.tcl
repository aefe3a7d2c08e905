source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
unset_dont_use {HB*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The routed parasitics come from the SPEF that the routing stage extracted
# after writing its database, since extraction here would drop the router's
# patches from the database written below.
set spef [file rootname $::env(INPUT_DB)].spef
if {![file exists $spef]} {
  error "eco: no parasitics $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc violations {} {
  set found {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [worst_slack -corner $corner -$side]
      if {$slack < 0} {
        lappend found [format "%s %s slack %.1f ps" $corner $side $slack]
      }
    }
  }
  # OpenSTA's fanout count crashes on this database (CheckFanouts::check,
  # signal 11), and the specification sets no fanout limit, so fanout is
  # left to sign-off's electrical check.
  foreach check {slew capacitance} {
    set count [sta::max_${check}_violation_count]
    if {$count > 0} {
      lappend found "$count max $check violations"
    }
  }
  return $found
}

# An SRAM clock pin loads 25 fF. Hung on a leaf net it breaks the 60 ps
# clock slew at typical, which the two corners here do not show, so each SRAM
# needs a clock buffer of its own.
proc sram_clocks_on_leaves {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > 1} {
      lappend found $inst
    }
  }
  return $found
}

set timing [violations]
set leaves [sram_clocks_on_leaves]
set summary [open $reports/eco_summary.rpt w]
puts $summary "timing before: [expr {[llength $timing] ? [join $timing {, }] : {met}}]"
puts $summary "SRAM clock pins on leaf nets: [llength $leaves]"

if {[llength $timing] || [llength $leaves]} {
  # Unchanged cells stay where they are, so only new and resized cells move.
  set placed {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set touched [dict create]
  global_route -start_incremental

  # own clock buffer for each SRAM, fed by the parent of its leaf buffer
  set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  foreach inst $leaves {
    set iterm [$inst findITerm clk]
    set old [$iterm getNet]
    foreach candidate [$old getITerms] {
      if {[$candidate isOutputSignal]} {
        set parent [[[$candidate getInst] findITerm A] getNet]
      }
    }
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_eco_$name]
    set leaf [odb::dbNet_create $block clknet_eco_$name]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x [expr {[$box xMin] - [um 3.0] - [$sram_buffer getWidth]}]
    } else {
      set x [expr {[$box xMax] + [um 3.0]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set touched [$old getName] $old
    puts $summary "[$inst getName]: clock moved from [$old getName] to [$buffer getName]"
  }

  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # Nets whose pins are new, resized or moved lose their wires and are routed again.
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] $x $y]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $summary "instances added [expr {[llength [$block getInsts]] - [dict size $placed]}]"
  puts $summary "nets routed again [dict size $touched]"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  # The changes are local and the router settles within a few rounds, so it
  # stops at 20 instead of 64.
  set drc_report $reports/eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  }
  global_connect

  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts $summary "detailed route violations $markers"
} else {
  puts $summary "nothing to repair"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
if {[llength $timing] || [llength $leaves]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(OUTPUT_DB)].spef
}

# timing after the round
set after [violations]
puts $summary "timing after: [expr {[llength $after] ? [join $after {, }] : {met}}]"
puts $summary "SRAM clock pins on leaf nets after: [llength [sram_clocks_on_leaves]]"
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s %s WNS %.3f ns TNS %.3f ns" $corner $check \
      [expr {[worst_slack -corner $corner -$side] / 1000.0}] \
      [expr {[total_negative_slack -corner $corner -$side] / 1000.0}]]
  }
}
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/eco_summary.rpt]]]

report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
