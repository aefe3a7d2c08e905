source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set step $::env(ROUTE_STEP)
file mkdir $reports

set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
unset_dont_use {HB*_ASAP7_75t_*}

# Routing stays on M2 to M7, the clock on M4 and up. The platform copy has no
# M8 or M9, so nothing else bounds it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# Overflow stops the stage here, ahead of detailed routing.
proc route_globally {args} {
  global congestion
  if {[catch {global_route {*}$args -congestion_report_file $congestion} message]} {
    save_layout_image $::env(REPORTS_DIR)/grt_failed.png
    error "route: global routing left overflow, see $congestion: $message"
  }
}

# Routing halo on the monitor keep-out's top edge
# The keep-out's top edge lies between two M2 tracks. The lowest M2 track
# above it (y = 24.030 um) is 21 nm clear of the keep-out's M2 obstruction,
# which is legal for an M2 wire, but a VIA23 on that track has an M3 pad that
# reaches 14 nm below it, 16 nm from the keep-out's M3 obstruction, where the
# spacing rule is 18 nm. Nets that cross the keep-out's width run along that
# track, and the router placed such vias at its ends over the keep-out and
# could leave one as a marker after its 20 rounds (run repair-1). With an M3
# obstruction over the pads' place, a reroute placed one all the same, as a
# short; with an M2 obstruction over the track, the same reroute ended with
# no marker (run close-11). So an M2 obstruction covers that track's wires
# over the keep-out's width: no wire, and so no via, stands on it there. The
# next track's wires and via pads stay clear of it by the spacing rule. The
# halo lies outside the keep-out and is written with the database, so every
# later routing step sees it.
proc next_track {layer above} {
  set block [ord::get_db_block]
  foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
    if {$y > $above} {
      return $y
    }
  }
  error "route: no [$layer getName] track above y [to_um $above]"
}

proc via_pad_low {via_name layer} {
  set via [[ord::get_db_tech] findVia $via_name]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return [$box yMin]
    }
  }
  error "route: $via_name has no [$layer getName] pad"
}

proc add_keep_out_halo {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m2 && [$box yMin] == [[$block getDieArea] yMin]
        && [$box getDX] == [um 24.0] && [$box getDY] == [um 24.0]} {
      lappend found $box
    }
  }
  if {[llength $found] != 1} {
    error "route: [llength $found] keep-out obstructions on M2, expected one"
  }
  set keep_out [lindex $found 0]
  set edge [$keep_out yMax]
  set half [expr {[$m2 getWidth] / 2}]
  # the lowest M2 track whose wire is legal beside the keep-out
  set track [next_track $m2 $edge]
  while {$track - $half - $edge < [$m2 getSpacing]} {
    set track [next_track $m2 $track]
  }
  set pad_gap [expr {$track + [via_pad_low VIA23 $m3] - $edge}]
  if {$pad_gap >= [$m3 getSpacing]} {
    puts "route: VIA23 pads on the lowest M2 track above the keep-out are clear of it; no halo"
    return
  }
  set halo_top [expr {$track + $half + [um 0.001]}]
  # the next track's wire and its VIA12 and VIA23 pads on M2
  set next [next_track $m2 $track]
  set next_low [expr {$next + min(-$half, [via_pad_low VIA12 $m2], [via_pad_low VIA23 $m2])}]
  if {$next_low - $halo_top < [$m2 getSpacing]} {
    error "route: the keep-out halo would come within [expr {$next_low - $halo_top}] nm of the next M2 track's shapes"
  }
  odb::dbObstruction_create $block $m2 [$keep_out xMin] $edge [$keep_out xMax] $halo_top
  puts [format "route: M2 halo on the keep-out's top edge, y %.3f to %.3f um over x %.3f to %.3f um, over the M2 track at %.3f um (VIA23 pad %d nm from the keep-out); next track's shapes %d nm clear" \
    [to_um $edge] [to_um $halo_top] [to_um [$keep_out xMin]] [to_um [$keep_out xMax]] \
    [to_um $track] $pad_gap [expr {$next_low - $halo_top}]]
}

if {$step eq "global"} {
  set congestion $reports/grt_congestion.rpt
  add_keep_out_halo
  pin_access
  route_globally -congestion_iterations 50 -verbose

  # repair on the global routes
  # Each repair is legalized and routed again before the next. The resizer
  # runs its own incremental routing while it repairs, so the flow's
  # incremental session opens only after it.
  estimate_parasitics -global_routing
  read_tree_constraints
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  route_globally -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 20
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  route_globally -end_incremental

  # ASAP7 has no antenna rules, so the check is expected to find nothing.
  if {[check_antennas -report_file $reports/grt_antennas.rpt]} {
    repair_antennas -iterations 5
    check_placement -verbose
    check_antennas -report_file $reports/grt_antennas.rpt
  }
  global_connect
  estimate_parasitics -global_routing
  set label grt
}

# detailed route
if {$step eq "detailed"} {
  if {![grt::have_routes]} {
    error "route: the input database has no global routes"
  }
  # The router stops after 20 rounds instead of 64. On the first routed
  # database the count was final by round 7 and unchanged at round 60, while
  # the late rounds took minutes each.
  set drc_report $reports/route_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 20 \
    -drc_report_iter_step 10 -verbose 1

  set antenna_rounds 0
  while {[check_antennas -report_file $reports/route_antennas.rpt] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    incr antenna_rounds
  }
  global_connect
  set label route
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
if {$step eq "detailed"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(OUTPUT_DB)].spef
  # The summary below times the extracted wires (common.tcl).
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(OUTPUT_DB)].spef
  }
  read_tree_constraints
}

# timing, tree and routing
set summary [open $reports/${label}_summary.rpt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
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
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%s %s latency mean %.1f ps min %.1f ps max %.1f ps spread %.1f ps" \
      $clock $corner [expr {[dict get $means $corner] * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
      [expr {($high - $low) * 1e12}]]
  }
}
set slowest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts $summary [format "clock pin slew max %.1f ps" $slowest]
if {$step eq "global"} {
  puts $summary "global route overflow 0"
} else {
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts $summary "detailed route violations $markers"
  puts $summary "antenna repair rounds $antenna_rounds"
}
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/${label}_summary.rpt]]]

report_clock_skew -corner slow > $reports/${label}_skew.rpt
report_clock_skew -corner fast >> $reports/${label}_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/${label}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/${label}_hold.rpt
save_layout_image $reports/$label.png
