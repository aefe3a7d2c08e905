source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# design
if {[file extension $::env(INPUT_DB)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT_DB)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(INPUT_DB)
}

# constraints and parasitics
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
