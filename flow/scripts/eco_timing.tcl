source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# The ECO stage repairs on the routing stage's parasitics, in which its new
# nets have no wire, and it times its result the same way. In run close-8 it
# put a port buffer at tm_valid's pin and two hold buffers on the 85 um path
# behind it, and read +2 ps of slow setup where the extraction of its own
# wires reads -20 ps. This stage times the ECO's extraction and takes out
# hold buffers on setup misses wherever the hold they were added for keeps
# its margin without them.
set spef [file rootname $::env(INPUT_DB)].spef
if {![file exists $spef]} {
  error "eco_timing: no parasitics $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_tree_constraints

set hold_margin 18.0
set summary [open $reports/eco_timing_summary.rpt w]
puts $summary [format "before: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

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

# hold buffers on the setup misses
# remove_buffers refuses a buffer that a port drives, so the loads move to
# the buffer's input net by hand.
set removed {}
set affected {}
set kept [dict create]
for {set round 0} {$round < 40} {incr round} {
  set candidate ""
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max 0] {
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {![regexp {^(.+)/Y$} $pin_name -> name] || [dict exists $kept $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]
          && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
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
  if {[llength $removed] == 0} {
    global_route -start_incremental
  }
  puts $summary [format "%s removed: on %s (setup %.1f ps), fast hold %.1f ps with it, %.1f ps of delay" \
    $name $endpoint $setup $slack $delay]
  lappend removed $name
  set input [[$candidate findITerm A] getNet]
  set output [[$candidate findITerm Y] getNet]
  lappend affected [$input getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $candidate} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $candidate
  odb::dbNet_destroy $output
}
dict for {name reason} $kept {
  puts $summary "$name kept: $reason"
}

if {[llength $removed]} {
  # nets that lost a buffer lose their wires and are routed again
  set touched 0
  foreach name [lsort -unique $affected] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts $summary "nets routed again: $touched"
  global_route -end_incremental -congestion_report_file $reports/eco_timing_congestion.rpt
  set drc_report $reports/eco_timing_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  global_connect
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts $summary "detailed route violations $markers"

  source $::env(SCRIPTS_DIR)/m1_corners.tcl
  set patches [m1_corner_fill]
  puts $summary "M1 corner cases [llength $patches], each closed by a patch"
} else {
  puts $summary "nothing removed"
}

write_db $::env(OUTPUT_DB)
if {[llength $removed]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(OUTPUT_DB)].spef
}
puts $summary [format "after, nets changed without parasitics: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/eco_timing_summary.rpt]]]
