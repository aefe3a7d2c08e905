source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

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
read_tree_constraints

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

# A port must meet a buffer, never logic: each input's loads and each
# output's driver are buffers, delay cells or inverters. Scan stitching joins
# scan ports to flip-flops directly, and repair after the port buffers hangs
# logic beside them, which sign-off's port_buffers item finds on the routed
# database.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      set side [expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$side && ![is_buffer [$iterm getInst]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Every signal wire goes and the router routes the whole block again from
# the guides, as the routing stage did. Rerouting only the touched nets left
# the router stopping with DRT-1231 on scan-enable pins of untouched nets
# that their old wires reached (two rounds), and then stuck at 448
# violations, shorts of the new nets against old wires on M2 and M3, from
# its third iteration to its twentieth (run close-2). The separate ECO timing
# stage tried in run close-8 stopped the same way after rerouting one net.
# From no wires, with the grid's V1 obstructions as in the routing stage,
# every pin has an access point and the routing stage ended clean.
proc route_block_again {summary drc_report} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts $summary "signal wires removed for the reroute: $cleared"
  # As in the routing stage, the router stops after 20 rounds instead of 64.
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 20 \
    -drc_report_iter_step 10 -verbose 1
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
  return $markers
}

# Unchanged cells stay where they are, so only new and resized cells move.
proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $placed
}

# Legalizes, unlocks, and adds to touched the nets whose pins are new,
# resized or moved.
proc legalize_and_touched {placed touched} {
  set block [ord::get_db_block]
  # The resizer keeps a resized cell's status, so a cell locked above that
  # it resized is freed here, or legalization leaves it overlapping.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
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
  return $touched
}

# The layout's own extraction, written beside the database and read back for
# both corners, so that what follows is timed on the wires just routed. A
# round's repairs time the nets that they create with no wire, since the
# parasitics come from a SPEF: in run close-8 the round read +2 ps of slow
# setup, and its extraction -20.3 ps.
proc extract_and_read {} {
  set spef [file rootname $::env(OUTPUT_DB)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# fast delay of a buffer on the worst fast path through it, and that path's slack
proc fast_hold_through {inst} {
  set output [get_pins [$inst getName]/Y]
  set input [get_pins [$inst getName]/A]
  set ends [find_timing_paths -through $output -path_delay min -corner fast -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq [get_full_name $input]} {
      set arrival_in [get_property $point arrival]
    } elseif {[get_full_name $pin] eq [get_full_name $output]} {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    return {}
  }
  return [list [expr {$arrival_out - $arrival_in}] [get_property $end slack]]
}

# A hold buffer on a path under the setup target at the slow corner becomes
# a plain buffer (BUFx2, same pins) wherever the fast hold through it keeps
# the margin without all of the hold buffer's delay. It is swapped, not
# removed: in trials on a small routed block, removing a cell and then
# resizing or closing an incremental global route crashed the router's pin
# access (signal 11). Returns the names swapped and the nets on their pins.
proc swap_hold_buffers_on_misses {summary hold_margin setup_target} {
  set block [ord::get_db_block]
  set plain [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set swapped {}
  set affected [dict create]
  set kept [dict create]
  for {set step 0} {$step < 40} {incr step} {
    set candidate ""
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $setup_target] {
      foreach point [get_property $end points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {![regexp {^(.+)/Y$} $pin_name -> name] || [dict exists $kept $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
          set candidate $inst
          set endpoint [get_full_name [get_property $end endpoint]]
          set setup [get_property $end slack]
          break
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    set name [$candidate getName]
    set hold [fast_hold_through $candidate]
    if {[llength $hold] != 2} {
      dict set kept $name "no fast path"
      continue
    }
    lassign $hold delay slack
    if {$slack - $delay < $hold_margin} {
      dict set kept $name [format "fast hold %.1f ps with it, %.1f ps of delay" $slack $delay]
      continue
    }
    puts $summary [format "%s made a %s: on %s (setup %.1f ps), fast hold %.1f ps with it, %.1f ps of delay" \
      $name [$plain getName] $endpoint $setup $slack $delay]
    lappend swapped $name
    $candidate swapMaster $plain
    foreach iterm [$candidate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set affected [$net getName] $net
      }
    }
  }
  dict for {name reason} $kept {
    puts $summary "$name kept: $reason"
  }
  return [list $swapped $affected]
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc timing_lines {summary label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts $summary [format "%s: %s %s WNS %.3f ns TNS %.3f ns" $label $corner $check \
        [expr {[worst_slack -corner $corner -$side] / 1000.0}] \
        [expr {[total_negative_slack -corner $corner -$side] / 1000.0}]]
    }
  }
}

set timing [violations]
# hold below the repair's margin at the fast corner also calls for a round
set hold_margin 18
# Sign-off read slow setup 6.6 ps below the flow's figure in release 1.4
# (+28.4 ps at SS against +35), so the second round below aims 10 ps above
# zero on the first round's extraction.
set setup_target 10
set hold_short [expr {[worst_slack -corner fast -min] < $hold_margin}]
set leaves [sram_clocks_on_leaves]
set ports [unbuffered_ports]
set summary [open $reports/eco_summary.rpt w]
puts $summary "timing before: [expr {[llength $timing] ? [join $timing {, }] : {met}}]"
puts $summary [format "fast hold slack before %.1f ps, margin %d ps" [worst_slack -corner fast -min] $hold_margin]
puts $summary "SRAM clock pins on leaf nets: [llength $leaves]"
puts $summary "ports without a buffer: [llength $ports]"

set round [expr {[llength $timing] || $hold_short || [llength $leaves] || [llength $ports]}]
if {$round} {
  set placed [placement_snapshot]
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

  # a buffer between each unbuffered port and the logic, beside the pin
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  foreach bterm $ports {
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9]+} $name _ tag
    set old [$bterm getNet]
    set new [odb::dbNet_create $block portnet_eco_$tag]
    set buffer [odb::dbInst_create $block $port_buffer portbuf_eco_$tag]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $new
        }
      }
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $new
    } else {
      $bterm connect $new
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $new
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched [$old getName] $old
    puts $summary "$name: buffer [$buffer getName]"
  }

  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  # Sign-off read hold 5 ps below the flow's figure here (run close-5: 4.6 ps
  # at FF against 10), and a flat top reads hold 4 to 6 ps worse than the
  # block alone, so the margin is 18 ps (35 buffers more on close-5's routed
  # database, setup unchanged).
  repair_timing -hold -hold_margin $hold_margin
  set touched [legalize_and_touched $placed $touched]

  destroy_wires $touched
  puts $summary "instances added [expr {[llength [$block getInsts]] - [dict size $placed]}]"
  puts $summary "nets whose pins changed [dict size $touched]"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  route_block_again $summary $reports/eco_drc.rpt
} else {
  puts $summary "nothing to repair"
}

# router V1 pads at short M1 corners
# Rerouting a case with its cut obstructed put the router's via back on the
# same cut (run close-4), so each case is closed by an M1 patch of its own
# net, and the stage fails if a case has no patch or one is left.
source $::env(SCRIPTS_DIR)/m1_corners.tcl
proc close_m1_corners {summary} {
  set patches [m1_corner_fill]
  puts $summary "M1 corner cases [llength $patches], each closed by a patch"
  foreach entry $patches {
    puts $summary "  [lindex $entry 0]: M1 patch [join [lindex $entry 1] { }]"
  }
}
close_m1_corners $summary

# The database is written ahead of extraction, which drops the router's patches.
# After a round the timing below is read on the round's own extraction.
write_db $::env(OUTPUT_DB)
if {$round} {
  extract_and_read
  timing_lines $summary "first round, on its extraction"

  # second round on the first round's wires
  # Cells on paths that the first round's extraction shows under the setup
  # target are resized, and hold buffers still on such paths become plain
  # buffers where hold keeps the margin without them. No buffer is added, since it too would
  # be timed with no wire. The changed nets get new global routes in an
  # incremental session, and the block is routed again from the guides, as in
  # the first round. In run close-9's first build the second round routed the
  # block globally from scratch instead: one fanout-34 net then took a detour
  # (77.6 ps of wire delay), and slow setup fell from -20 to -61 ps. In a trial
  # on a small block, the resizer crashed in the router's pin access (signal
  # 11) when it ran after a cell had been removed, so sizing comes first and
  # no cell is removed.
  # The first round's database and parasitics are kept beside the output, and
  # they are the stage's result again if the second round ends worse.
  set first_setup [worst_slack -corner slow -max]
  set first_hold [worst_slack -corner fast -min]
  if {$first_setup < $setup_target} {
    set output_root [file rootname $::env(OUTPUT_DB)]
    file copy -force $::env(OUTPUT_DB) ${output_root}_first.odb
    file copy -force ${output_root}.spef ${output_root}_first.spef
    set placed [placement_snapshot]
    global_route -start_incremental
    # Sizing alone would make a hold buffer a plain buffer, with no look at
    # the hold that it was put there for, so hold buffers are left to the
    # removal below, which checks it.
    set hold_cells {}
    foreach inst [$block getInsts] {
      if {[string match HB* [[$inst getMaster] getName]]} {
        lappend hold_cells [$inst getName]
      }
    }
    if {[llength $hold_cells]} {
      set_dont_touch [get_cells $hold_cells]
    }
    repair_timing -setup -setup_margin $setup_target -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
    if {[llength $hold_cells]} {
      unset_dont_touch [get_cells $hold_cells]
    }
    lassign [swap_hold_buffers_on_misses $summary $hold_margin $setup_target] swapped touched
    puts $summary "second round: hold buffers made plain buffers [llength $swapped]"
    set touched [legalize_and_touched $placed $touched]
    destroy_wires $touched
    puts $summary "second round: nets whose pins changed [dict size $touched]"
    global_route -end_incremental -congestion_report_file $reports/eco_second_congestion.rpt
    route_block_again $summary $reports/eco_second_drc.rpt
    close_m1_corners $summary
    write_db $::env(OUTPUT_DB)
    extract_and_read
    timing_lines $summary "second round, on its extraction"
    set second_setup [worst_slack -corner slow -max]
    set second_hold [worst_slack -corner fast -min]
    if {$second_setup < $first_setup || ($second_hold < 0 && $first_hold >= 0)} {
      file copy -force ${output_root}_first.odb $::env(OUTPUT_DB)
      file copy -force ${output_root}_first.spef ${output_root}.spef
      puts $summary "second round not kept: the stage's database and parasitics are the first round's; the timing and reports below are the second round's"
    } else {
      puts $summary "second round kept"
    }
  }
}

# timing after the round
set after [violations]
puts $summary "timing after: [expr {[llength $after] ? [join $after {, }] : {met}}]"
puts $summary "SRAM clock pins on leaf nets after: [llength [sram_clocks_on_leaves]]"
puts $summary "ports without a buffer after: [llength [unbuffered_ports]]"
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
