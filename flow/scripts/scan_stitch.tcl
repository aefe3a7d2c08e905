if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stitch_alone 1
} else {
  set stitch_alone 0
}
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]
set clock_chains 15
set pclk_chain 15

# Chains are stitched once, after global placement. A later run leaves them
# as they are, so the repair on the scan nets stays.
if {[$block findNet scan_tie_low] eq "NULL"} {
  if {!$stitch_alone} {
    error "scan_stitch: the scan inputs are no longer tied, so the chains exist already"
  }
  puts "scan_stitch: chains already stitched, see $::env(REPORTS_DIR)/chains.txt"
  write_db $::env(OUTPUT_DB)
  exit
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc inst_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# one chain runs north along the west half of its group and back south along the east half
proc snake {flops} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command by_y [lrange $flops $half end]]
  return [concat $west $east]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source', not clk or pclk"
  }
  dict lappend domains $source $inst
}
set clk_flops [dict get $domains clk]
set pclk_flops [dict get $domains pclk]
puts "scan_stitch: [llength $clk_flops] scan flip-flops on clk, [llength $pclk_flops] on pclk"

# Groups of the clk domain are cut west to east in equal counts, and group k
# goes to the chain whose scan_in pin is k-th from the west.
set groups {}
set sorted [lsort -command by_x $clk_flops]
set count [llength $sorted]
set start 0
for {set group 0} {$group < $clock_chains} {incr group} {
  set end [expr {($group + 1) * $count / $clock_chains}]
  lappend groups [lrange $sorted $start [expr {$end - 1}]]
  set start $end
}
set pin_order {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  lappend pin_order [list $chain [$box xMin]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set chains [dict create]
foreach entry $pin_order group $groups {
  dict set chains [lindex $entry 0] [snake $group]
}
dict set chains $pclk_chain [snake $pclk_flops]

# Never end a chain on the first stage of a synchronizer, where the scan
# output path would start at a flop that samples another domain.
foreach chain [dict keys $chains] {
  set flops [dict get $chains $chain]
  set last [expr {[llength $flops] - 1}]
  if {[is_sync_first_stage [[lindex $flops $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_sync_first_stage [[lindex $flops $index] getName]]} {
        set moved [lindex $flops $index]
        lset flops $index [lindex $flops $last]
        lset flops $last $moved
        break
      }
    }
    dict set chains $chain $flops
  }
}

# stitch
set tie_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain has no flip-flops"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
  }

  # The RTL ties every scan_out low until the chains exist.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    dict set tie_nets [$old getName] $old
    $scan_out disconnect
  }
  $scan_out connect $net
}

# Cells and nets go through the timing engine's own edits. Destroyed in the
# database alone, they left graph vertices behind, and the repair that follows
# in the placement stage crashed on one (signal 11 in repair_design).
proc remove_net {net} {
  set name [$net getName]
  delete_net $name
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "scan_stitch: net $name was not removed"
  }
}

proc remove_instance {inst} {
  set name [$inst getName]
  delete_instance $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "scan_stitch: instance $name was not removed"
  }
}

# tie cells and buffers left without a load
foreach net [dict values $tie_nets] {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    remove_net $net
    set net "NULL"
    if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      remove_instance $driver
      set net $input
    }
  }
}

# chain list
set report [open $::env(REPORTS_DIR)/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [dict get $chains $chain]
  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts [format "scan_stitch: chain %2d on %-4s %5d flip-flops" $chain $clock [llength $flops]]
}
close $report

if {$stitch_alone} {
  write_db $::env(OUTPUT_DB)
}
