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

if {$step eq "global"} {
  set congestion $reports/grt_congestion.rpt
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
