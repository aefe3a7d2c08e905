# Writes a copy of the database with every RVT logic cell swapped for its SLVT twin.
read_db $::env(CASE_SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin] && ![string match TAPCELL* $name]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
if {$swapped == 0} {
  puts "slvt_swapped: no cell swapped"
  exit 1
}
puts "slvt_swapped: $swapped cells now SLVT"
write_db $::env(CASE_DB)
