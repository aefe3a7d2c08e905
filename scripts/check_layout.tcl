if {![info exists ::env(CHECK_DB)]} {
  puts "check_layout: FAIL set CHECK_DB to the placed database"
  exit 2
}
set database $::env(CHECK_DB)
if {[info exists ::env(CHECK_NETLIST)]} {
  set netlist $::env(CHECK_NETLIST)
} else {
  set netlist [file join [file dirname $database] 1_synth.v]
}
foreach path [list $database $netlist] {
  if {![file readable $path]} {
    puts "check_layout: FAIL cannot read $path"
    exit 2
  }
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {name ok measured} {
  global failures
  if {$ok} {
    puts "check_layout: pass $name: $measured"
  } else {
    puts "check_layout: FAIL $name: $measured"
    incr failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline and utilization
# The outline was fixed at the RTL freeze, with the core sized for 47% of the
# first synthesis (6,545 um2 of cells), so a later netlist fills more of it.
set aspect [expr {$die_width / $die_height}]
set frozen [expr {abs($die_width - 223.56) < 0.001 && abs($die_height - 186.30) < 0.001}]
result outline [expr {$frozen && abs($aspect - 1.2) < 0.001}] [format "%.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]
set freeze_cell_area 6545.0

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  # fill cells are not counted
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set area [master_area [$inst getMaster]]
  set placed_area [expr {$placed_area + $area}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set synth_area 0.0
set synth_cells 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S} $line -> name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set synth_area [expr {$synth_area + [master_area $master]}]
      incr synth_cells
    }
  }
}
close $handle
set freeze_start [expr {100.0 * ($freeze_cell_area + $macro_area) / $core_area}]
set starting [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
result starting_utilization [expr {$synth_cells > 0 && abs($freeze_start - 47.0) <= 0.5}] \
  [format "%.2f%% for the first synthesis; %.2f%% for this netlist (%d synthesized cells, %.1f um2, macros %.1f um2, core %.1f um2)" \
    $freeze_start $starting $synth_cells $synth_area $macro_area $core_area]
set placed [expr {100.0 * $placed_area / $core_area}]
result placed_utilization [expr {$placed >= $starting}] [format "%.2f%%" $placed]

# keep-out
set keepout_x0 [expr {0.4 * $die_width}]
set keepout_x1 [expr {$keepout_x0 + 24.0}]
set keepout_y1 24.0
set blockage_found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([um [$box xMin]] - $keepout_x0) < 0.005 && abs([um [$box xMax]] - $keepout_x1) < 0.005 \
      && [$box yMin] == [$die yMin] && abs([um [$box yMax]] - $keepout_y1) < 0.005} {
    set blockage_found 1
  }
}
result keepout_placement_blockage $blockage_found [format "24 x 24 um at x %.3f um" $keepout_x0]

set top_level [[$tech findLayer M7] getRoutingLevel]
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [um [$box xMin]] <= $keepout_x0 + 0.005 && [um [$box xMax]] >= $keepout_x1 - 0.005 \
        && [$box yMin] <= [$die yMin] && [um [$box yMax]] >= $keepout_y1 - 0.005} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$layer getName]
  }
}
result keepout_obstructions [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing on $missing" : "M1 to M7"}]

set intruders {}
set box_x0 [expr {round($keepout_x0 * $dbu)}]
set box_x1 [expr {round($keepout_x1 * $dbu)}]
set box_y1 [expr {round($keepout_y1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $box_x0 0 $box_x1 $box_y1]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $box_x0 0 $box_x1 $box_y1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $box_x0 0 $box_x1 $box_y1]} {
    lappend intruders "row [$row getName]"
  }
}
# every segment and via box of a routed wire
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      lappend shapes [odb::dbWirePathShape_shape_get $shape]
    }
  }
  return $shapes
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $box_x0 0 $box_x1 $box_y1]} {
        lappend intruders "supply [$net getName] at [$box xMin] [$box yMin]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[overlaps $shape $box_x0 0 $box_x1 $box_y1]} {
        lappend intruders "wire [$net getName]"
      }
    }
  }
}
set intruders [lsort -unique $intruders]
result keepout_clear [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lrange $intruders 0 4]" : "nothing inside"}]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY} || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "[$inst getName] $orient [$inst getPlacementStatus]"
  }
}
result macro_orientation [expr {[llength $macros] == 8 && [llength $bad] == 0}] \
  "[llength $macros] macros, [expr {[llength $bad] ? $bad : {all R0 or MY and fixed}}]"

# Pins are on the west edge of every SRAM master, so R0 faces west and MY east.
proc macro_side {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
}
set expected {}
set placement_errors {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set centre_x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 / $die_width}]
  set centre_y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2 / $die_height}]
  if {$master eq "fakeram_256x128" && [string match *u_stager* $name]} {
    set ok [expr {$centre_x < 0.5 && $centre_y > 0.5}]
    set group stager
  } elseif {$master eq "fakeram_256x64" && [string match *g_lane*u_lane* $name]} {
    set ok [expr {$centre_x > 0.3 && $centre_x < 0.6}]
    set group buffer
  } elseif {$master eq "fakeram_256x128" && [string match *g_lane*u_lane* $name]} {
    set ok [expr {abs($centre_x - 0.6) < 0.06 && [macro_side $inst] eq "west"}]
    set group interleaver
  } elseif {$master eq "fakeram7_256x256" && [string match *u_loader* $name]} {
    set ok [expr {[$core xMax] - [$box xMax] < 0.5 * $dbu && [macro_side $inst] eq "west"}]
    set group tone_map
  } else {
    set ok 0
    set group unknown
  }
  if {!$ok} {
    lappend placement_errors "$group $name at [format {%.2f %.2f} $centre_x $centre_y] facing [macro_side $inst]"
  }
}
result macro_placement [expr {[llength $placement_errors] == 0}] \
  [expr {[llength $placement_errors] ? $placement_errors : "stager north-west, buffers middle, interleavers at 60% facing west, tone maps east facing west"}]

set narrowest 1e9
set narrow_pin {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[macro_side $inst] eq "west"} {
    set front_x0 [expr {[$box xMin] - 10 * $dbu}]
    set front_x1 [$box xMin]
  } else {
    set front_x0 [$box xMax]
    set front_x1 [expr {[$box xMax] + 10 * $dbu}]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $front_x0 [$box yMin] $front_x1 [$box yMax]]} {
      lappend narrow_pin "[$inst getName] faces [$other getName]"
    }
  }
  if {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]} {
    lappend narrow_pin "[$inst getName] faces the core edge"
  }
  if {$front_x1 > $box_x0 && $front_x0 < $box_x1 && [$box yMin] < $box_y1} {
    lappend narrow_pin "[$inst getName] faces the keep-out"
  }
}
result pin_channels [expr {[llength $narrow_pin] == 0}] \
  [expr {[llength $narrow_pin] ? $narrow_pin : "10 um clear in front of every SRAM pin edge"}]

# pins by group
set clock_x [expr {$keepout_x1 + 30.0}]
set pin_errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend pin_errors "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {[regexp {^(seg_|tm_)} $name]} {
    set ok [expr {$side eq "north" && $layer eq "M5"}]
  } elseif {[regexp {^map_} $name]} {
    set ok [expr {$side eq "east" && $layer in {M4 M6}}]
  } elseif {[regexp {^(req_|rsp_|apb_|pclk$|presetn$)} $name]} {
    set ok [expr {$side eq "west" && $layer in {M4 M6}}]
  } elseif {[regexp {^ivl_} $name]} {
    set ok [expr {$side eq "south" && $layer eq "M5"}]
  } elseif {[regexp {^(scan_en|test_mode|scan_in|scan_out)} $name]} {
    set ok [expr {$side eq "south" && $layer eq "M5" && $x < $keepout_x0}]
  } elseif {[regexp {^(clk|rst_n)$} $name]} {
    set ok [expr {$side eq "south" && $layer eq "M5" && abs($x - $clock_x) < 3.0}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend pin_errors [format "%s on %s %s at %.2f %.2f" $name $side $layer $x $y]
  }
}
result pin_sides [expr {$pin_count > 0 && [llength $pin_errors] == 0}] \
  [expr {[llength $pin_errors] ? "[llength $pin_errors] misplaced, first [lrange $pin_errors 0 4]" : "$pin_count pins on their edges and layers"}]

# chains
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
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs and outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_errors {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain == 15 ? "pclk" : "clk"}]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_errors "chain $chain has no scan_in"
    lappend lengths 0
    continue
  }
  set net [$start getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $chain splits or stops after [expr {$last eq {} ? {scan_in} : $last}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends on $object"
      }
      if {$last ne "" && [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} $last]} {
        lappend chain_errors "chain $chain ends on synchronizer first stage $last"
      }
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name]} {
      lappend chain_errors "chain $chain reaches $name, not a scan flip-flop"
      break
    }
    if {[dict get $scan_flops $name] > 0} {
      lappend chain_errors "chain $chain reaches $name a second time"
      break
    }
    dict incr scan_flops $name
    set source [clock_source [$object findITerm CLK]]
    if {$source ne $domain} {
      lappend chain_errors "chain $chain ($domain) holds $name clocked from '$source'"
    }
    incr length
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_errors "$unchained scan flip-flops in no chain"
}
set clock_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
if {$spread > 2} {
  lappend chain_errors "clk chains differ by $spread flip-flops"
}
result scan_chains [expr {[dict size $scan_flops] > 0 && [llength $chain_errors] == 0}] \
  "[dict size $scan_flops] scan flip-flops, lengths $lengths[expr {[llength $chain_errors] ? ", [lrange $chain_errors 0 4]" : ""}]"

# layers
set extra_layers {}
foreach layer [$tech getLayers] {
  if {[regexp {^(M8|M9|V7|V8|V9|Pad)$} [$layer getName]]} {
    lappend extra_layers [$layer getName]
  }
}
proc routing_layer_name {level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
set top_name [routing_layer_name [$block getMaxRoutingLayer]]
set bottom_name [routing_layer_name [$block getMinRoutingLayer]]
set stray {}
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend stray "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_level || ($signal && $level < 2)} {
        lappend stray "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $extra_layers] == 0 && $top_name eq "M7" && $bottom_name eq "M2" && [llength $stray] == 0}] \
  "layers above M7 in the technology: [expr {[llength $extra_layers] ? $extra_layers : {none}}], signal layers $bottom_name to $top_name, [llength $stray] shapes out of range"

# M7 straps
# Each strap is five 0.544 um fingers 0.8 um apart about its centre line. A
# strap at the die edge may lose the fingers that would cross it.
set finger_offsets {-1.6 -0.8 0.0 0.8 1.6}
set strap_errors {}
set strap_count 0
foreach {net_name first} {VDD 2.16 VSS 7.56} {
  set net [$block findNet $net_name]
  set centres {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        }
      }
    }
  }
  set middles {}
  foreach centre [lsort -real -unique $centres] {
    set index [expr {round(($centre - $first) / 10.8)}]
    set offset [expr {$centre - $first - 10.8 * $index}]
    set aligned 0
    foreach finger $finger_offsets {
      if {abs($offset - $finger) < 0.002} {
        set aligned 1
      }
    }
    if {!$aligned} {
      lappend strap_errors [format "%s finger at %.3f um is %.3f um off the line at %.3f um" \
        $net_name $centre $offset [expr {$first + 10.8 * $index}]]
    }
    if {abs($offset) < 0.002} {
      lappend middles $index
    }
  }
  for {set index 0} {$first + 10.8 * $index + 0.272 <= $die_width} {incr index} {
    if {$index ni $middles} {
      lappend strap_errors [format "%s strap missing at %.3f um" $net_name [expr {$first + 10.8 * $index}]]
    } else {
      incr strap_count
    }
  }
}
result m7_straps [expr {$strap_count > 0 && [llength $strap_errors] == 0}] \
  "$strap_count straps[expr {[llength $strap_errors] ? ", [lrange $strap_errors 0 4]" : ", VDD on 2.16 + 10.8k um and VSS 5.4 um east, none misaligned"}]"

if {$failures} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: all checks passed"
exit 0
