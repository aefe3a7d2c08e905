# expect keepout_clear
read_db $::env(CHECK_DB)
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.4 * $die_width + 12.012}] 0.1] -pin_size {0.024 0.2}
write_db $::env(CASE_DB)
