# Static drop probe for ranking power-grid ideas and splitting a drop into
# its parts. It feeds one supply net at the points of signoff/power_sources.toml
# (a square of the strap finger's width at each point, as the drop check
# does), loads the instance powers of a sign-off power table (the
# instances.tsv that the power check writes), and runs the flow's own
# power-grid analysis. It is a design aid only; the drop that counts is
# sign-off's.
#
# usage: INPUT_DB=x.odb POWER_TSV=instances.tsv NET=VDD \
#          [SOURCES=signoff/power_sources.toml] [SCALE="M6 0.001 V6 0.001"] \
#          [ZERO=macros|cells] [VOLTAGE_OUT=v.csv] [VOLTS=0.63] \
#          openroad -exit -no_init -threads 1 scripts/ir_probe.tcl
# SCALE multiplies the resistance of the named layers (a factor near zero
# makes them ideal, so the fall in drop is their share). ZERO drops the power
# of the SRAMs or of the standard cells, so the remaining drop is the other's.
# Prints "ir_probe: NET worst X mV (Y%) at INST (x, y)".

foreach name {INPUT_DB POWER_TSV NET} {
  if {![info exists ::env($name)]} {
    error "ir_probe: $name is not set"
  }
}
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/power_sources.toml"}]
# The drop check draws each instance's current at the corner's own supply
# (0.63 V at SS, 0.77 V at FF) and gives the drop as a share of it.
set volts [expr {[info exists ::env(VOLTS)] ? $::env(VOLTS) : 0.7}]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "ir_probe: no net $::env(NET)"
}

if {[info exists ::env(SCALE)]} {
  foreach {layer factor} $::env(SCALE) {
    set l [$tech findLayer $layer]
    if {$l eq "NULL"} {
      error "ir_probe: no layer $layer"
    }
    $l setResistance [expr {[$l getResistance] * $factor}]
  }
}

# feed points of this net
set handle [open $sources_file]
set text [read $handle]
close $handle
if {![regexp "sources\\.$::env(NET) = \\\[(.*?)\\n\\\]" $text -> body]} {
  error "ir_probe: no sources.$::env(NET) in $sources_file"
}
set half [dict create M7 272 M6 144]
set points {}
foreach line [split $body "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^\["(M[67])", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    error "ir_probe: unread source line '$line'"
  }
  lappend points [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
if {[llength $points] == 0} {
  error "ir_probe: no feed points"
}

# instance powers
set handle [open $::env(POWER_TSV)]
gets $handle header
if {[lindex [split $header "\t"] 5] ne "total_w"} {
  error "ir_probe: $::env(POWER_TSV) is not a power table"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle
set zero [expr {[info exists ::env(ZERO)] ? $::env(ZERO) : ""}]

# The drop check adds each SRAM's estimate from the limits ([power] macro_mw)
# to its Liberty power (the clock pin's energy).
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/frame_builder.limits.toml"}]
set handle [open $limits_file]
set text [read $handle]
close $handle
if {![regexp {\nmacro_mw = \{([^\}]*)\}} $text -> body]} {
  error "ir_probe: no macro_mw in $limits_file"
}
set macro_mw [dict create]
foreach item [split $body ","] {
  if {![regexp {^\s*(\S+) = ([0-9.]+)\s*$} $item -> cell mw]} {
    error "ir_probe: unread macro_mw item '$item'"
  }
  dict set macro_mw $cell $mw
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set w [dict get $watts $name]
  set macro [[$inst getMaster] isBlock]
  if {$macro} {
    set cell [[$inst getMaster] getName]
    if {![dict exists $macro_mw $cell]} {
      error "ir_probe: no macro_mw for $cell"
    }
    set w [expr {$w + 1e-3 * [dict get $macro_mw $cell]}]
  }
  if {($zero eq "macros" && $macro) || ($zero eq "cells" && !$macro)} {
    set w 0.0
  }
  psm::set_inst_power $inst [sta::cmd_scene] $w
  set total [expr {$total + $w}]
  incr loaded
}
puts [format "ir_probe: %d instances, %.2f mW" $loaded [expr {$total * 1e3}]]

# The block's own supply pins become plain wire; the feed points become the pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_probe_source]
}
set pin [odb::dbBPin_create $port]
foreach point $points {
  lassign $point layer x y
  set h [dict get $half $layer]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}]
}
$pin setPlacementStatus FIRM

set out [expr {[info exists ::env(VOLTAGE_OUT)] ? $::env(VOLTAGE_OUT) : "[pid].voltage.csv"}]
analyze_power_grid -net $::env(NET) -voltage_file $out

# worst point from the voltage file
set handle [open $out]
gets $handle
set worst -1.0
while {[gets $handle line] >= 0} {
  lassign [split $line ","] inst terminal layer x y v
  set drop [expr {$::env(NET) eq "VSS" ? $v : $volts - $v}]
  if {$drop > $worst} {
    set worst $drop
    set where [list $inst $x $y]
  }
}
close $handle
if {![info exists ::env(VOLTAGE_OUT)]} {
  file delete $out
}
if {$worst < 0} {
  error "ir_probe: no voltages written"
}
puts [format "ir_probe: %s worst %.2f mV (%.2f%%) at %s (%.1f, %.1f)" $::env(NET) \
  [expr {$worst * 1e3}] [expr {100.0 * $worst / $volts}] [lindex $where 0] [lindex $where 1] [lindex $where 2]]
