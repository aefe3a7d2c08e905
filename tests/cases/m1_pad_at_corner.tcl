# Writes a copy of the database with one router V1 pad where run close-5's
# router left one: on an AO31x2 standing MX, 351 nm right of and 153 nm above
# its origin, on the A2 pin, whose pad then reaches 11 nm below the pin bar and
# comes 30.2 nm from the corner of the pin's short lower bar (M1.S.4-5). The
# first such cell with A2 connected takes it. The spot lies inside the cell,
# clear of its neighbours.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia VIA12]
set m1 [$tech findLayer M1]
if {$via eq "NULL"} {
  puts "m1_pad_at_corner: no VIA12 in the technology"
  exit 1
}
set chosen ""
foreach inst [$block getInsts] {
  if {![string match AO31x2_ASAP7_75t_* [[$inst getMaster] getName]] || [$inst getOrient] ne "MX"} {
    continue
  }
  set net [[$inst findITerm A2] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + 351}]
  set y [expr {$y + 153}]
  set chosen [list $inst $net $x $y]
  break
}
if {$chosen eq ""} {
  puts "m1_pad_at_corner: no AO31x2 standing MX with A2 connected"
  exit 1
}
lassign $chosen inst net x y
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath $m1 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder end
$encoder -delete
puts "m1_pad_at_corner: V1 pad on [$net getName] at ($x, $y), A2 of [$inst getName]"
write_db $::env(CASE_DB)
