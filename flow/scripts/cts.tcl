source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# SRAMs off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# far from their registers. Their clock pins are taken off before the tree and
# given a buffer of their own after it, beside the leaf buffers of the same
# clock. An SRAM clock pin loads 25 fF, as much as fifty flip-flops, and hung
# on a leaf net it broke the 60 ps clock slew at typical.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}

# tree
# Timing repair after the tree can stop with ODB-0445 on nets that carry a
# non-default rule, so the tree is built without one.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# SRAMs onto the register tree
proc drives_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[drives_flop $net]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# registers left on the trunk
# The tree builder can leave a register on a branch net beside the buffers
# that it drives. Close-4 had two: lane 0's block_write_data[59] hung on a
# net with seven leaf buffers, an SRAM clock buffer and 16 fF of wire, and its
# clock pin read 61.7 ps of slew at typical against the 60 ps limit. Each such
# register moves to the nearest leaf net of the same clock, one whose loads
# are registers only, ahead of timing repair.
# A buffer whose output is unconnected is one of the tree builder's dummy
# loads (clkload*), not a branch.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "cts: no root above [$net getName]"
}

proc trunk_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [drives_buffer $net]} {
      lappend found $inst
    }
  }
  return $found
}

set moved 0
foreach inst [trunk_registers] {
  set iterm [$inst findITerm CLK]
  set trunk [$iterm getNet]
  set root [tree_root $trunk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach net [leaf_nets $root] {
    if {[drives_buffer $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf net under [$root getName] for [$inst getName]"
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "cts: %s moved from trunk net %s to leaf net %s, %.1f um from its buffer" \
    [$inst getName] [$trunk getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr moved
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf net of $root_name for [$inst getName]"
  }

  # new leaf buffer fed by the parent of the nearest leaf, in front of the pins
  set parent [[[[driver_of $best] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_index]
  set leaf [odb::dbNet_create $block clknet_sram_$sram_index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$box xMin] - [um 3.0] - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + [um 3.0]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s beside %s" [$inst getName] [$buffer getName] [$best getName]]
  incr sram_index
}

# clock buffers beside both nets' fingers
# A clock buffer switches every cycle and draws its current from one short
# stretch of rail, which is fed only under the M7 fingers: one group of each
# net every 10.8 um, the two nets' groups 5.4 um apart. On close-4's layout the
# worst drop points at SS were large clock buffers midway between two groups
# of one net. Each tree buffer is moved by up to 2.7 um along its row to the
# site nearest both nets' fingers; timing repair and legalization follow.
proc finger_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "cts: no M7 fingers of $net_name"
  }
  return $centres
}

proc nearest_gap {centres x} {
  set gap 1e12
  foreach centre $centres {
    set gap [expr {min($gap, abs($centre - $x))}]
  }
  return $gap
}

# The tree builder leaves its buffers off the rows; they are legalized first.
detailed_placement
set vdd_centres [finger_centres VDD]
set vss_centres [finger_centres VSS]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [um 2.7]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set nudged 0
set nudge_total 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set span "NULL"
  if {[dict exists $row_spans [$box yMin]]} {
    foreach candidate [dict get $row_spans [$box yMin]] {
      lassign $candidate row_x0 row_x1
      if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
        set span $candidate
      }
    }
  }
  if {$span eq "NULL"} {
    continue
  }
  lassign $span row_x0 row_x1
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set now [expr {max([nearest_gap $vdd_centres $centre], [nearest_gap $vss_centres $centre])}]
  # the least gap to the farther net, and the shortest move among equals
  set best_shift 0
  set best $now
  set best_score $now
  for {set shift [expr {-$reach / $site_width * $site_width}]} {$shift <= $reach} {incr shift $site_width} {
    if {[$box xMin] + $shift < $row_x0 || [$box xMax] + $shift > $row_x1} {
      continue
    }
    set x [expr {$centre + $shift}]
    set worst [expr {max([nearest_gap $vdd_centres $x], [nearest_gap $vss_centres $x])}]
    set score [expr {$worst + 0.05 * abs($shift)}]
    if {$score < $best_score} {
      set best $worst
      set best_shift $shift
      set best_score $score
    }
  }
  if {$best_shift != 0 && $now - $best > [um 0.5]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $best_shift}] $y
    incr nudged
    set nudge_total [expr {$nudge_total + abs($best_shift)}]
  }
}
puts [format "cts: %d clock buffers moved toward both nets' fingers, %.1f um in all" \
  $nudged [to_um $nudge_total]]

# constraints on the built tree, read after the estimate (common.tcl)
estimate_parasitics -placement
read_tree_constraints
report_worst_slack -max
report_worst_slack -min

# port registers near the mean arrival
# Sign-off holds every register on a port path within 5% of the period (50
# ps) of its clock's mean arrival at every corner, since the port budgets
# count from a register at the mean. The tree builder hung the tone-map
# store's slot-free registers, whose outputs are ports, on two leaf buffers in
# the north-east fed from level-6 buffers 115 um west; in the first close-5
# build they came 50.1 ps late at SS. A port register is one that an input
# port reaches, or that reaches an output port, through logic alone (the scan
# enable and test mode, held constant in every mode, and the clocks aside).
# Each one more than port_move_ps from the mean, by this stage's estimate at
# the slow corner, moves to the leaf net of its tree within port_reach whose
# registers lie nearest the mean, if that gains port_gain_ps; a leaf buffer
# left without loads is removed. The stage stops if a port register is still
# more than port_stop_ps from the mean at either corner.
# A leaf's arrival is read once a pass, and registers moved onto it make it
# later. One pass once put ten slot-free registers on one leaf, taken at
# +21.9 ps, and they ended at +46.2 ps, so a leaf takes at most
# port_leaf_moves registers a pass, and up to four passes run, each on a new
# estimate.
set port_move_ps 30.0
set port_gain_ps 10.0
set port_stop_ps 45.0
set port_reach [um 40]
set port_leaf_limit 20
set port_leaf_moves 3

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set skip {clk pclk scan_en test_mode}
  set found [dict create]
  set seen [dict create]
  # forward from the inputs, backward from the outputs
  foreach direction {INPUT OUTPUT} {
    set pending {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getName] in $skip || $net eq "NULL" || [$bterm getIoType] ne $direction} {
        continue
      }
      lappend pending $net
    }
    set seen [dict create]
    for {set next 0} {$next < [llength $pending]} {incr next} {
      set net [lindex $pending $next]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set onward [$other getNet]
          if {$onward eq "NULL" || [$onward getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "INPUT" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          if {![dict exists $seen [$onward getId]]} {
            dict set seen [$onward getId] 1
            lappend pending $onward
          }
        }
      }
    }
  }
  return [dict values $found]
}

# {register name {corner deviation in ps}} for the port registers, and
# {net name {arrival in ps ...}} at the slow corner for every clock net
proc port_latencies {registers} {
  set names [dict create]
  foreach inst $registers {
    dict set names [$inst getName] 1
  }
  set deviations [dict create]
  set nets [dict create]
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set deviation [dict create]
      foreach corner {slow fast} {
        dict set deviation $corner [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      }
      dict lappend nets [[$iterm getNet] getName] [dict get $deviation slow]
      if {[dict exists $names [$inst getName]]} {
        dict set deviations [$inst getName] $deviation
      }
    }
  }
  return [list $deviations $nets]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set port_regs [port_registers]
set port_moved 0
set emptied {}

# Registers moved off a leaf leave the rest of it lightly loaded and earlier,
# so later passes take those that an earlier pass pushed past the threshold,
# and look half as far again for a leaf.
foreach pass {1 2 3 4} {
  set reach $port_reach
  if {$pass > 1} {
    estimate_parasitics -placement
    set reach [expr {$port_reach * 3 / 2}]
  }
  lassign [port_latencies $port_regs] deviations net_arrivals
  set leaf_moves [dict create]
  foreach inst [lsort -command compare_inst_names $port_regs] {
    set name [$inst getName]
    if {![dict exists $deviations $name]} {
      continue
    }
    set now [dict get $deviations $name slow]
    if {abs($now) <= $port_move_ps} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set current [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best "NULL"
    set best_deviation 0
    foreach net [leaf_nets [tree_root $current]] {
      if {$net eq $current || [drives_buffer $net] || ![dict exists $net_arrivals [$net getName]]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [llength [$net getITerms]] > $port_leaf_limit} {
        continue
      }
      if {[dict exists $leaf_moves [$net getName]] && [dict get $leaf_moves [$net getName]] >= $port_leaf_moves} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        continue
      }
      set deviation [mean_of [dict get $net_arrivals [$net getName]]]
      if {$best eq "NULL" || abs($deviation) < abs($best_deviation)} {
        set best $net
        set best_deviation $deviation
      }
    }
    if {$best eq "NULL" || abs($best_deviation) > abs($now) - $port_gain_ps} {
      puts [format "cts: port register %s (%+.1f ps) not moved in pass %d, best leaf %s" \
        $name $now $pass [expr {$best eq "NULL" ? "none" : [format "%+.1f ps" $best_deviation]}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr leaf_moves [$best getName]
    lappend emptied $current
    puts [format "cts: port register %s moved from %s (%+.1f ps) to %s (%+.1f ps)" $name [$current getName] $now [$best getName] $best_deviation]
    incr port_moved
  }
}

set port_buffers_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 1} {
    set driver [[driver_of $net] getInst]
    puts "cts: leaf buffer [$driver getName] removed, its registers moved"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr port_buffers_removed
  }
}
estimate_parasitics -placement
lassign [port_latencies $port_regs] deviations net_arrivals
set port_summary {}
foreach corner {slow fast} {
  set low 0.0
  set high 0.0
  set worst ""
  dict for {name deviation} $deviations {
    set value [dict get $deviation $corner]
    if {$value > $high} {
      set high $value
      set worst $name
    }
    set low [expr {min($low, $value)}]
    if {abs($value) > $port_stop_ps} {
      error [format "cts: port register %s is %+.1f ps from its clock's mean at the %s corner" $name $value $corner]
    }
  }
  lappend port_summary [format "port registers %s from mean %+.1f to %+.1f ps, latest %s" $corner $low $high $worst]
}
puts "cts: [llength $port_regs] port registers, $port_moved moved, $port_buffers_removed leaf buffers removed"
puts [join $port_summary \n]

# repair at both corners
# The hold margin covers the fakerams, whose inputs want about 50 ps of hold,
# and the difference to sign-off's extraction. The HB delay cells are freed
# for it, since a BUFx2 chain costs far more cells.
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing, tree and area
estimate_parasitics -placement
set summary [open $reports/cts_summary.rpt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
set stray [trunk_registers]
if {[llength $stray]} {
  error "cts: [llength $stray] registers still on trunk nets, first [[lindex $stray 0] getName]"
}
puts $summary [format "registers moved off the trunk %d" $moved]
puts $summary [format "clock buffers moved toward both nets' fingers %d" $nudged]
puts $summary [format "port registers %d, moved toward the mean %d, leaf buffers removed %d" \
  [llength $port_regs] $port_moved $port_buffers_removed]
lassign [port_latencies $port_regs] deviations net_arrivals
foreach corner {slow fast} {
  set values {}
  dict for {name deviation} $deviations {
    lappend values [dict get $deviation $corner]
  }
  puts $summary [format "port registers %s from mean %+.1f to %+.1f ps" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s %s WNS %.3f ns TNS %.3f ns" $corner $check \
      [expr {[worst_slack -corner $corner -$side] / 1000.0}] \
      [expr {[total_negative_slack -corner $corner -$side] / 1000.0}]]
  }
}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [dict get $means $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%s %s latency mean %.1f ps min %.1f ps max %.1f ps spread %.1f ps" \
      $clock $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
  }
}
set slowest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts $summary [format "clock pin slew max %.1f ps" $slowest]
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/cts_summary.rpt]]]

report_clock_skew -corner slow > $reports/cts_skew.rpt
report_clock_skew -corner fast >> $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/cts_hold.rpt
save_layout_image $reports/cts.png

write_db $::env(OUTPUT_DB)
