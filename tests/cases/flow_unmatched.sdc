source constraints/flow.sdc
set_false_path -hold -to [get_pins no_such_instance/D]
