# The ECO stage keeps its second round on timing alone. In run close-10 that
# round's reroute ended with two router violations (M3 spacing and V1 cut
# spacing to obstructions, after the router's 20 rounds) where the first
# round's had none, and sign-off's routing check allows no marker. This stage
# takes the first round's database instead whenever the second round was
# kept with more router violations than the first.
set input $::env(INPUT_DB)
set input_root [file rootname $input]
set summary_file $::env(REPORTS_DIR)/eco_summary.rpt
set handle [open $summary_file]
set lines [split [read $handle] \n]
close $handle

set counts {}
set kept 0
foreach line $lines {
  if {[regexp {^detailed route violations (\d+)$} $line -> count]} {
    lappend counts $count
  }
  if {$line eq "second round kept"} {
    set kept 1
  }
}
if {[llength $counts] > 2} {
  error "eco_pick: [llength $counts] router violation counts in $summary_file, expected two at most"
}
if {$kept && [llength $counts] != 2} {
  error "eco_pick: the second round was kept but $summary_file gives one router violation count"
}

set source $input
if {$kept && [lindex $counts 1] > [lindex $counts 0]} {
  set source ${input_root}_first.odb
  if {![file exists $source]} {
    error "eco_pick: no first-round database $source"
  }
}
file copy -force $source $::env(OUTPUT_DB)
set output_root [file rootname $::env(OUTPUT_DB)]
file copy -force [file rootname $source].spef ${output_root}.spef
puts "eco_pick: router violations by round [join $counts {, }]; second round kept by the ECO stage: $kept"
puts "eco_pick: [file tail $source] taken"
