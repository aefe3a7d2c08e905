foreach name {MODEL_SIDE MODEL_CORNER MODEL_LIBS VIEWS_DIR MODEL_WORK} {
  if {![info exists ::env($name)]} {
    puts "timing_model: FAIL set $name"
    exit 1
  }
}
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(MODEL_WORK)
set design frame_builder
set sdc $views/${design}_func.sdc
set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/${design}_$corner.lib"}]
set flat_table $work/flat_$corner.tsv

# 5 ps: the model's output delays are interpolated between seven loads, and
# at the inputs the top times the driver against the pin's lumped
# capacitance where the layout has the net's resistance, so a port may read
# a few picoseconds apart from the flat design.
set tolerance 5.0
set infinite 1e29

proc fail {message} {
  puts "timing_model: FAIL $message"
  exit 1
}

foreach path [list $sdc $views/$design.v $views/${design}_$corner.spef $model] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $work
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}

# reference pins of the port budgets
set handle [open $sdc]
set constraints [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $constraints]]
set reference_pins [lmap words $references {lindex [regexp -inline {[^\{\}]+(?=\}\])} $words] 0}]

# Worst slack of the paths from an input or to an output, in every path
# group. A port's own slack property reads the reference pin's clock as
# part of the input delay and gives nonsense for inputs.
proc port_slacks {} {
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] $direction]
    foreach delay {max min} {
      set worst 1e30
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
      }
      lappend row $worst
    }
    lappend rows $row
  }
  return $rows
}

# flat design at this corner
if {$side eq "flat"} {
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  read_sdc $sdc
  set rows [port_slacks]
  set out [open $flat_table w]
  foreach pin_name $reference_pins {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    puts $out [join [list reference $pin_name [sta::time_sta_ui $late] [sta::time_sta_ui $early]] \t]
  }
  foreach row $rows {
    puts $out [join [concat port $row] \t]
  }
  close $out
  puts "timing_model: flat slacks of [llength $rows] ports at $corner in $flat_table"
  exit 0
}

# block as one cell
if {![file readable $flat_table]} {
  fail "no flat slacks $flat_table; run the flat side first"
}
set latency [dict create]
set flat [dict create]
set handle [open $flat_table]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference { dict set latency [lindex $fields 1] [lrange $fields 2 3] }
    port { dict set flat [lindex $fields 1] [lrange $fields 2 4] }
    default { fail "unparsed line in $flat_table: $line" }
  }
}
close $handle

# wrapper around the model, with the netlist's ports
set handle [open $views/$design.v]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;\s]+);} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names]} {
    break
  }
}
close $handle
set wrapper [open $work/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $wrapper "  $declaration"
}
puts $wrapper "  $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# The model has no inner pins, so each budget's reference pin becomes that
# pin's clock arrival at this corner, taken from the flat design: late for
# max delays and early for min, as OpenSTA reads a reference pin.
set translated {}
set command ""
foreach line [split $constraints \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[string match current_design* [string trim $command]]} {
    set command ""
    continue
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin_name]} {
    if {![dict exists $latency $pin_name]} {
      fail "no flat clock arrival for reference pin $pin_name"
    }
    lassign [dict get $latency $pin_name] late early
    regsub {\s*\-reference_pin \[get_pins \{[^\}]+\}\]} $command {} command
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s+(\S+)\s+(.*?)\s*$} $command -> name delay rest]} {
      fail "unparsed budget: [string trim $command]"
    }
    set only [regexp -inline {\s-(max|min)\s} " $rest "]
    foreach {flag arrival} [list -max $late -min $early] {
      if {[llength $only] && [lindex $only 1] ne [string range $flag 1 end]} {
        continue
      }
      set shifted [expr {$name eq "set_output_delay" ? $delay - $arrival : $delay + $arrival}]
      set words [expr {[llength $only] ? $rest : "$flag $rest"}]
      append translated "$name [format %.4f $shifted] $words\n"
    }
  } else {
    append translated $command
  }
  set command ""
}
set handle [open $work/model_$corner.sdc w]
puts -nonewline $handle $translated
close $handle

read_liberty $model
read_verilog $work/wrapper.v
link_design ${design}_wrapper
read_sdc $work/model_$corner.sdc

# groups of ports
proc group_of {name direction} {
  regsub {\[[0-9]+\]$} $name {} base
  return "$base $direction"
}
set groups [dict create]
set missing {}
set rows [port_slacks]
foreach row $rows {
  lassign $row name direction setup hold
  if {![dict exists $flat $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $flat $name] flat_direction flat_setup flat_hold
  dict unset flat $name
  set group [group_of $name $direction]
  dict lappend groups $group [list $setup $flat_setup $hold $flat_hold]
}
set missing [concat $missing [dict keys $flat]]

proc worst {values} {
  set timed [lmap value $values {if {$value > $::infinite} continue; set value}]
  return [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "untimed"}]
}

proc compare {model flat} {
  if {$model eq "untimed" && $flat eq "untimed"} {
    return [list - -]
  }
  if {$model eq "untimed" || $flat eq "untimed"} {
    return [list "only one side" 0]
  }
  set difference [expr {$model - $flat}]
  return [list [format %+.1f $difference] [expr {abs($difference) <= $::tolerance}]]
}

proc cell {value} {
  return [expr {$value eq "untimed" ? $value : [format %.1f $value]}]
}

puts [format "%-28s %5s  %9s %9s %8s  %9s %9s %8s  %s" group ports "setup" "flat" "diff" "hold" "flat" "diff" ""]
set outside 0
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set setup [worst [lmap entry $entries {lindex $entry 0}]]
  set flat_setup [worst [lmap entry $entries {lindex $entry 1}]]
  set hold [worst [lmap entry $entries {lindex $entry 2}]]
  set flat_hold [worst [lmap entry $entries {lindex $entry 3}]]
  lassign [compare $setup $flat_setup] setup_difference setup_ok
  lassign [compare $hold $flat_hold] hold_difference hold_ok
  set verdict ""
  if {$setup_ok eq "0" || $hold_ok eq "0"} {
    set verdict FAIL
    incr outside
  }
  puts [format "%-28s %5d  %9s %9s %8s  %9s %9s %8s  %s" $group [llength $entries] \
    [cell $setup] [cell $flat_setup] $setup_difference [cell $hold] [cell $flat_hold] $hold_difference $verdict]
}

if {[llength $missing]} {
  fail "[llength $missing] ports on one side only: [lrange [lsort $missing] 0 5]"
}
if {$outside} {
  fail "$outside port groups at $corner differ from the flat design by more than $tolerance ps"
}
puts "timing_model: pass at $corner, [dict size $groups] port groups within $tolerance ps of the flat design"
