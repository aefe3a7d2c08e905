# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

proc ports_of {direction patterns} {
  set found [get_ports -quiet $patterns]
  set matched {}
  foreach port $found {
    if {[get_property $port direction] eq $direction} {
      lappend matched $port
    }
  }
  if {[llength $matched] == 0} {
    error "constraints: no $direction port matches $patterns"
  }
  return $matched
}

set shift_mode [expr {$constraint_mode eq "shift"}]
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
if {$shift_mode} {
  set core_period 10000
} else {
  set core_period 1000
}
set apb_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A second reading after clock tree synthesis must time the built tree.
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional timing holds scan off and the reset synchronizers in use.
if {$constraint_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift timing holds every chain in shift. The tester keeps both resets
# deasserted through shift (scan protocol), so they are constants here.
if {$shift_mode} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports presetn]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The mapper abuts the block and loads its link lightly. Shift timing keeps the
# ordinary load, as it does for every other port.
if {!$shift_mode} {
  set_load 5 [ports_of output map_*]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have typical views only, so they carry twice the margin. A cell
# delay derate leaves timing checks alone, so the setup and hold values of
# their inputs get a check derate of their own, 1.10 at both ends, which
# lengthens each by 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# port budgets
# Each budget is an external delay against the mean clock arrival at the
# registers. In shift, every port gets 40% of the 10 ns period.
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_other [expr {0.4 * $core_period}]
set apb_other [expr {0.4 * $apb_period}]

proc budget {clock_words delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $delay $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $delay $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}

# segment stager and tone maps
foreach group {seg_* tm_*} {
  set delay [expr {$shift_mode ? $core_other : 550}]
  budget $core_clock $delay [ports_of input $group] [ports_of output $group]
}

# frame requests and responses
set delay [expr {$shift_mode ? $core_other : 450}]
budget $core_clock $delay [ports_of input {req_* rsp_*}] [ports_of output {req_* rsp_*}]

# mapper link
set delay [expr {$shift_mode ? $core_other : 400}]
budget $core_clock $delay [ports_of input map_*] [ports_of output map_*]

# interval indices
set delay [expr {$shift_mode ? $core_other : 400}]
budget $core_clock $delay [ports_of input ivl_*] {}

# apb
set delay [expr {$shift_mode ? $apb_other : 4000}]
budget $apb_clock $delay [ports_of input apb_*] [ports_of output apb_*]

# resets
budget $core_clock $core_other [ports_of input rst_n] {}
budget $apb_clock $apb_other [ports_of input presetn] {}

# scan
# Chains 0 to 14 are clocked by clk and chain 15 by pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
budget $core_clock $core_other [ports_of input $core_scan_in] [ports_of output $core_scan_out]
budget $apb_clock $apb_other [ports_of input {scan_in[15]}] [ports_of output {scan_out[15]}]
budget $core_clock $core_other [ports_of input {scan_en test_mode}] {}

# clock domain crossings
# Every path between clk and pclk goes through a synchronizer or carries data
# held stable by a synchronized handshake. The delay is bounded by the faster
# period so that the data settles before it is sampled, and hold is not checked
# because the capture edge has no fixed relation to the launch edge.
set crossing_bound [expr {min($core_period, $apb_period)}]

# clk to pclk: status, read data and handshake acknowledges, all synchronized or held
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk: asynchronous capture, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk: register writes and requests, all synchronized or held
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk: asynchronous capture, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn assert asynchronously and are released through two-flop
# synchronizers. Their paths are bounded by one period of their own clock, and
# removal is not checked because the release is synchronized again.
if {$constraint_mode eq "func"} {
  # rst_n: asynchronous assertion, release resynchronized
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  # rst_n: no removal check on an asynchronous release
  set_false_path -hold -from [get_ports rst_n]
  # presetn: asynchronous assertion, release resynchronized
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
  # presetn: no removal check on an asynchronous release
  set_false_path -hold -from [get_ports presetn]
}

# test controls in the flow
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair. These ports and rst_n, which reaches the registers directly only in
# test mode, change only under the 10 ns shift clocks, so their paths in either
# domain are bounded by the shift period. rst_n has no hold check, because it
# is held deasserted through shift and its release is resynchronized in func.
if {$constraint_mode eq "flow"} {
  # scan_en, test_mode, rst_n: switched only at the shift rate
  set_max_delay 10000 -from [get_ports {scan_en test_mode rst_n}]
  # rst_n: constant in shift, resynchronized in func
  set_false_path -hold -from [get_ports rst_n]
}
