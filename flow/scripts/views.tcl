set views [file dirname $::env(OUTPUT_DB)]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set spef $views/$design.spef
file mkdir $views

# one corner per session
# With both corners loaded, the fast model took the slow corner's
# clock-to-output, so every session reads a single corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

# abstract, netlist, parasitics and constraints
if {$corner eq "all"} {
  write_verilog $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# timing model
read_spef $spef

# The clock ports lose their driving cell, which write_timing_model would
# otherwise add to every arc of the model.
set_input_transition 0 [get_ports {clk pclk}]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT_DB)
