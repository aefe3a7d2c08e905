# Counts the router's V1 pads that the kit's deck would flag under M1.S.4-5
# (31 nm between M1 edges shorter than 24 nm) on a routed database, with the
# finder that the ECO stage uses, and fails on any. Sign-off does not judge
# this rule; the whole-GDS deck run (make klayout-beol) counts it as well.
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(M1_DB)]} {
  puts "m1_corners: FAIL no database given (M1_DB)"
  exit 2
}
set database $::env(M1_DB)
if {![file readable $database]} {
  puts "m1_corners: FAIL cannot read $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "m1_corners: FAIL $database holds no block"
  exit 2
}
source [file join $root flow scripts m1_corners.tcl]
set index [m1_shape_index]
lassign $index buckets pads wires
if {![llength $pads]} {
  puts "m1_corners: FAIL $database has no router V1 pad, so nothing was checked"
  exit 1
}
set cases [m1_corner_cases $index]
if {[llength $cases]} {
  foreach case $cases {
    lassign $case net cut pad marker
    puts [format "m1_corners: FAIL %s: V1 pad at (%.3f, %.3f) within 31 nm of a short M1 corner" \
      $net [expr {([lindex $pad 0] + [lindex $pad 2]) / 2000.0}] [expr {([lindex $pad 1] + [lindex $pad 3]) / 2000.0}]]
  }
  puts "m1_corners: FAIL [llength $cases] router V1 pads within the M1.S.4-5 spacing"
  exit 1
}
puts "m1_corners: PASS no router V1 pad within the M1.S.4-5 spacing ([llength $pads] pads, $wires M1 wires and patches)"
