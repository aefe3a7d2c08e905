# expect outline
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# the die of the first layout of the change, sized from its netlist
set grown [odb::Rect]
$grown init 0 0 [expr {round(228.42 * $dbu)}] [expr {round(190.35 * $dbu)}]
$block setDieArea $grown
write_db $::env(CASE_DB)
