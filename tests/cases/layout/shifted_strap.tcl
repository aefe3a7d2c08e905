# expect m7_straps
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set moved 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {!$moved && ![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + 400}] [$box yMin] \
        [expr {[$box xMax] + 400}] [$box yMax] STRIPE
      odb::dbSBox_destroy $box
      set moved 1
    }
  }
}
write_db $::env(CASE_DB)
