source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fill
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires over them. The placer matches each gap's implant, so every
# flavour's fillers are given. The half-site filler closes every gap.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# every row covered from end to end
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] {}
}
set fillers 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]]} {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $rows [$box yMin]]] {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $reach} {
      break
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
    if {$gaps <= 20} {
      puts [format "finish: row %s open at x %.3f um" [$row getName] [to_um $reach]]
    }
  }
}
if {$gaps > 0} {
  error "finish: $gaps rows are not filled"
}

set summary [open $reports/finish_summary.rpt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "fill cells %d" $fillers]
puts $summary [format "rows %d, all filled" [llength [$block getRows]]]
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/finish_summary.rpt]]]
save_layout_image $reports/final.png

# final views of the layout, all ahead of extraction
write_db $::env(OUTPUT_DB)
write_def $results/6_final.def
write_verilog $results/6_final.v
