source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# global placement, then the chains by location
# The stitch's edits leave stale drivers in the timing engine, and the
# repair_design that follows crashed on one (signal 11). The rest of the stage
# therefore runs in a new session on the stitched database.
if {![info exists ::env(PLACE_STITCHED)]} {
  global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
  source $::env(SCRIPTS_DIR)/scan_stitch.tcl

  set stitched [file rootname $::env(OUTPUT_DB)]_stitched.odb
  write_db $stitched
  set ::env(PLACE_STITCHED) 1
  set ::env(INPUT_DB) $stitched
  exec openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(SCRIPTS_DIR)/place.tcl >@ stdout 2>@ stderr
  file delete $stitched
  exit
}

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers onto the supplies
global_connect

# timing and area
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input fanout} -digits 3 > $reports/place_paths.rpt

set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set summary [open $reports/place_summary.rpt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "utilization %.2f %%" [expr {100.0 * $cell_area / $core_area}]]
foreach corner {slow fast} {
  puts $summary [format "%s WNS %.3f ns" $corner [expr {[worst_slack -corner $corner -max] / 1000.0}]]
  puts $summary [format "%s TNS %.3f ns" $corner [expr {[total_negative_slack -corner $corner -max] / 1000.0}]]
}
close $summary
puts [string trim [read [open $reports/place_summary.rpt]]]

save_layout_image $reports/place.png

write_db $::env(OUTPUT_DB)
