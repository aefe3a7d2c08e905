source $::env(SCRIPTS_DIR)/load.tcl

report_design_area
write_db $::env(OUTPUT_DB)
