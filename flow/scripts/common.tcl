# constraints on the built tree
# Each port budget is an external delay against the register nearest its
# clock's mean arrival (at_mean_arrival), and that register is chosen when the
# constraints are read. OpenSTA cannot replace a reference pin once it is set,
# so a stage reads the constraints on the built tree once, after its
# parasitics: read before them, the choice counts no wire, and in close-6 the
# ECO stage timed ports against a register whose clock came 16 ps late once
# wires counted (hold +20.2 ps at FF where sign-off read +4.25 ps).
proc read_tree_constraints {} {
  if {[info exists ::tree_constraints_read]} {
    error "the constraints on the built tree are read once a session"
  }
  set ::tree_constraints_read 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# the macros of one master, in name order, optionally under one hierarchy
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# lane index of an instance under g_lane[k], whose brackets may be escaped
proc lane_of {inst} {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "no lane in [$inst getName]"
  }
  return $lane
}

proc compare_lanes {a b} {
  return [expr {[lane_of $a] - [lane_of $b]}]
}

# block ports whose names match any of the patterns
proc find_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# routing and cut layers from M1 up to the top routing layer
proc layers_up_to {top_name} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_name] getRoutingLevel]
  set found {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend found $layer
    } elseif {$type eq "CUT"} {
      set below [$layer getLowerLayer]
      if {$below ne "NULL" && [$below getRoutingLevel] < $top_level} {
        lappend found $layer
      }
    }
  }
  return $found
}

# plain flip-flops that stay out of scan: the asynchronous stages of the reset synchronizers
proc is_reset_sync_stage {name} {
  return [regexp {(^|[./])u_(core|apb)_reset[./]stage[12]($|[^0-9])} $name]
}

# first stage of any synchronizer, which must never end a chain
proc is_sync_first_stage {name} {
  return [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} $name]
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

# clock port behind a register clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# layout picture
# Cells with a unit in their name take its colour, the others stay grey. SRAM
# pin edges are yellow.
proc save_layout_image {path {width 720}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {int(ceil([$die dy] * $scale))}]
  set white [list 255 255 255]
  set row [lrepeat $width {*}$white]
  set image [lrepeat $height $row]
  set colours [dict create u_stager {230 140 40} u_capacity {140 90 190} lane0 {60 160 70} \
    lane1 {40 150 160} u_loader {210 60 60} u_bridge {150 110 60}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set colour {40 70 170}
    } else {
      set unit [lindex [split [$inst getName] .] 0]
      if {[string match g_lane* $unit]} {
        set unit lane[lane_of $inst]
      }
      set colour [expr {[dict exists $colours $unit] ? [dict get $colours $unit] : {170 170 170}}]
    }
    paint_box image $scale $height [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
    if {[$master isBlock]} {
      set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax] - 400}]
      paint_box image $scale $height $edge [$box yMin] [expr {$edge + 400}] [$box yMax] {250 220 60}
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      paint_box image $scale $height [$box xMin] [$box yMin] [$box xMax] [$box yMax] {220 30 30}
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      paint_box image $scale $height [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] \
        [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}] {0 0 0}
    }
  }

  set raw ""
  foreach line $image {
    append raw [binary format cc* 0 $line]
  }
  set handle [open $path w]
  fconfigure $handle -translation binary
  puts -nonewline $handle [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $handle [png_chunk IHDR [binary format IIc5 $width $height {8 2 0 0 0}]]
  puts -nonewline $handle [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $handle [png_chunk IEND ""]
  close $handle
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc paint_box {image_name scale height left bottom right top colour} {
  upvar $image_name image
  set width [expr {[llength [lindex $image 0]] / 3}]
  set x0 [expr {max(0, int($left * $scale))}]
  set x1 [expr {min($width - 1, int($right * $scale))}]
  set y0 [expr {max(0, $height - 1 - int($top * $scale))}]
  set y1 [expr {min($height - 1, $height - 1 - int($bottom * $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set line [lindex $image $y]
    for {set x $x0} {$x <= $x1} {incr x} {
      set line [lreplace $line [expr {3 * $x}] [expr {3 * $x + 2}] {*}$colour]
    }
    lset image $y $line
  }
}
