# Writes a copy of the database in which no VDD strap reaches the west edge:
# every VDD M6 shape that touches it is removed.
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set west [[$block getDieArea] xMin]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box xMin] <= $west} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  puts "power_sources_cut: no strap removed"
  exit 1
}
puts "power_sources_cut: $removed VDD M6 shapes removed at the west edge"
write_db $::env(CASE_DB)
