source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# The core stands four rows (1.08 um) inside the die. That is room for the pin
# wires to reach their tracks ahead of the row ends, and it keeps the first M7
# VDD strap, centred at 2.16 um, wholly over the core.
set margin 1.08

# The outline was fixed at the RTL freeze, from 47% starting utilization of the
# first synthesis. A later netlist fills more of the same core, and must never
# move the outline, the macros, the pins or the grid.
set die_width 223.56
set die_height 186.30
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# keep-out for the chip's process and temperature monitor
set keepout_x0 [expr {0.4 * $die_width}]
set keepout_x1 [expr {$keepout_x0 + 24.0}]
set keepout_y1 24.0
odb::dbBlockage_create $block [um $keepout_x0] 0 [um $keepout_x1] [um $keepout_y1]
foreach layer [layers_up_to M7] {
  odb::dbObstruction_create $block $layer [um $keepout_x0] 0 [um $keepout_x1] [um $keepout_y1]
}

# strap phase
# The M1 rails (18 nm wide) are fed only through the via stacks under the M7
# fingers, one cluster of five for each net every 10.8 um. A rail that ends at
# a macro halo or the keep-out far from its last cluster hangs unfed, and its
# drop grows with the square of that length. Macros are therefore shifted by
# up to half a cluster pitch so that their row ends fall near both nets'
# fingers, and row ends still farther out are cut back.
set rail_reach 3.5
set vdd_fingers {}
set vss_fingers {}
for {set pair 0} {2.16 + $pair * 10.8 < $die_width} {incr pair} {
  foreach offset {-1.6 -0.8 0 0.8 1.6} {
    lappend vdd_fingers [expr {2.16 + $pair * 10.8 + $offset}]
    lappend vss_fingers [expr {7.56 + $pair * 10.8 + $offset}]
  }
}

# unfed length of a rail that ends at x (west of it) or starts at x (east)
# A finger feeds the rail only where the rail runs under its whole width,
# since pdngen puts no stack under a finger that the rail ends beneath.
set finger_half 0.3
proc rail_overhang {x side} {
  set worst 0.0
  foreach list [list $::vdd_fingers $::vss_fingers] {
    set gap 1e9
    foreach finger $list {
      if {$side eq "end" && $finger + $::finger_half <= $x} {
        set gap [expr {min($gap, $x - $finger)}]
      } elseif {$side eq "start" && $finger - $::finger_half >= $x} {
        set gap [expr {min($gap, $finger - $x)}]
      }
    }
    set worst [expr {max($worst, $gap)}]
  }
  return $worst
}

# the shift within half a cluster pitch that leaves the least rail unfed at
# the halo edges of a macro group; spans are the group's macros relative to x
proc aligned_x {x spans} {
  global halo
  set best_cost 1e9
  set best $x
  for {set step -50} {$step <= 50} {incr step} {
    set candidate [expr {$x + $step * 0.054}]
    set cost 0.0
    foreach span $spans {
      lassign $span left right
      set end [rail_overhang [expr {$candidate + $left - $halo}] end]
      set start [rail_overhang [expr {$candidate + $right + $halo}] start]
      set cost [expr {$cost + max(0.0, $end - $::rail_reach) + max(0.0, $start - $::rail_reach) + 0.01 * abs($step)}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# macros
set stager [find_macros fakeram_256x128 *u_stager*]
set tone_map [find_macros fakeram7_256x256 *u_loader*]
set buffers [lsort -command compare_lanes [find_macros fakeram_256x64 *u_lane*]]
set interleavers [lsort -command compare_lanes [find_macros fakeram_256x128 *u_lane*]]
foreach group {stager tone_map buffers interleavers} {
  if {[llength [set $group]] != 2} {
    error "floorplan: found [llength [set $group]] $group SRAMs, expected 2"
  }
}

set sram_height 84.0
set sram_width 16.72
set wide_width 33.25
set buffer_height 42.0
set halo 2.16

# place_macro puts the pins on M4 tracks, rounding to the nearest, which can
# move a macro meant to touch the core edge just outside it. Such a macro is
# moved one track further in.
proc put {inst x y orient} {
  global core_y0 core_y1
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] origin_x origin_y
  if {[to_um [[$inst getBBox] yMax]] > $core_y1} {
    $inst setLocation $origin_x [expr {$origin_y - [um 0.048]}]
  } elseif {[to_um [[$inst getBBox] yMin]] < $core_y0} {
    $inst setLocation $origin_x [expr {$origin_y + [um 0.048]}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s %8.3f %8.3f %8.3f %8.3f, rails unfed %.2f um west, %.2f um east at the halo" \
    [$inst getName] $orient [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]] \
    [rail_overhang [expr {[to_um [$box xMin]] - $::halo}] end] [rail_overhang [expr {[to_um [$box xMax]] + $::halo}] start]]
}

# Every SRAM has its pins on the west side in R0, so R0 faces west and MY faces
# east. The stager pair faces its own logic in the channel between them.
set stager_channel [expr {0.13 * $die_width}]
set stager_x0 [aligned_x [expr {0.13 * $die_width}] [list [list 0 $sram_width]]]
set stager_x1 [aligned_x [expr {$stager_x0 + $sram_width + $stager_channel}] \
  [list [list 0 [expr {2 * $sram_width + $halo}]]]]
put [lindex $stager 0] $stager_x0 [expr {$core_y1 - $sram_height}] MY
put [lindex $stager 1] $stager_x1 [expr {$core_y1 - $sram_height}] R0

# Block buffers stand east of the stager column and face their encoders. Both
# sit at the top of that column, because the straps above the keep-out get no
# feed from the south edge and the buffers draw the most current per area.
set buffer_x [expr {$stager_x1 + $sram_width + $halo}]
set core_height [expr {$core_y1 - $core_y0}]
put [lindex $buffers 0] $buffer_x [expr {$core_y1 - $buffer_height}] MY
put [lindex $buffers 1] $buffer_x [expr {$core_y1 - 2 * $buffer_height - $halo}] MY

# Interleaver column. The pair is pushed to the top, which leaves the rest of
# the height as a channel under it where the clock enters.
set column_x [aligned_x [expr {0.6 * $die_width}] [list [list 0 $sram_width]]]
set column_raise [expr {min(16.2, $core_height - 2 * $sram_height - 2 * $halo)}]
if {$column_raise < 3 * $halo} {
  set column_raise 0.0
}
put [lindex $interleavers 0] $column_x [expr {$core_y1 - $sram_height}] R0
put [lindex $interleavers 1] $column_x [expr {$core_y0 + $column_raise}] R0

# Tone-map SRAMs against the east edge, the mapper pins between them.
set tone_map_x [expr {$core_x1 - $wide_width}]
put [lindex $tone_map 0] $tone_map_x [expr {$core_y1 - $sram_height}] R0
put [lindex $tone_map 1] $tone_map_x $core_y0 R0

# Soft blockages fill the narrow gaps between a macro and its neighbour or the
# keep-out, so global placement leaves them to buffers. Gaps that open onto the
# core edge stay free for the port flops.
set obstacles [list [list $keepout_x0 0.0 $keepout_x1 $keepout_y1]]
set macros [concat $stager $buffers $interleavers $tone_map]
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set narrow 20.0
foreach box $obstacles {
  lassign $box x0 y0 x1 y1
  set east $core_x1
  set north $core_y1
  foreach other $obstacles {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1} {
      set east [expr {min($east, $ox0)}]
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1} {
      set north [expr {min($north, $oy0)}]
    }
  }
  set open_x [expr {$x0 < $core_x0 + 0.1 || $x1 > $core_x1 - 0.1}]
  set open_y [expr {$y0 < $core_y0 + 0.1 || $y1 > $core_y1 - 0.1}]
  if {$east > $x1 && $east - $x1 < $narrow && $east < $core_x1 && !$open_y} {
    set blockage [odb::dbBlockage_create $block [um $x1] [um $y0] [um $east] [um $y1]]
    $blockage setSoft
  }
  if {$north > $y1 && $north - $y1 < $narrow && $north < $core_y1 && !$open_x} {
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y1] [um $x1] [um $north]]
    $blockage setSoft
  }
}

# rows
# Rows are cut around the keep-out and the macro halos, then each row end is
# pulled in until both rails reach a finger within rail_reach.
set row_obstacles [list [list [um $keepout_x0] 0 [um $keepout_x1] [um $keepout_y1]]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend row_obstacles [list [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]]
}
# Within reach, a row end is pulled in further, by up to row_pull, to the
# site where its rails run least past their last stacks: the fingers' pattern
# allows 2.5 um at best. In close-4 the four worst VSS points at SS were
# clock buffers at row ends 3.4 um past their last VSS finger, and the M1
# rails carried 1.1 of the 2.60 points of drop there.
set row_pull 3.0
proc best_row_end {x limit site_width side} {
  set best $x
  set best_overhang [rail_overhang [to_um $x] $side]
  set step [expr {$side eq "start" ? $site_width : -$site_width}]
  set candidate $x
  for {set i 0} {$i < int($::row_pull / [to_um $site_width])} {incr i} {
    incr candidate $step
    if {($side eq "start" && $candidate >= $limit) || ($side eq "end" && $candidate <= $limit)} {
      break
    }
    set overhang [rail_overhang [to_um $candidate] $side]
    if {$overhang < $best_overhang - 1e-6} {
      set best $candidate
      set best_overhang $overhang
    }
  }
  return $best
}

set trimmed 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set cuts {}
  foreach obstacle $row_obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $row_y1 && $y1 > $row_y0} {
      lappend cuts [list $x0 $x1]
    }
  }
  set segments {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend segments [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend segments [list $start [$box xMax]]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment x0 x1
    set x0 [expr {[$box xMin] + int(ceil(double($x0 - [$box xMin]) / $site_width)) * $site_width}]
    set x1 [expr {[$box xMin] + int(floor(double($x1 - [$box xMin]) / $site_width)) * $site_width}]
    set length [expr {$x1 - $x0}]
    while {$x0 < $x1 && [rail_overhang [to_um $x0] start] > $rail_reach} {
      incr x0 $site_width
    }
    while {$x1 > $x0 && [rail_overhang [to_um $x1] end] > $rail_reach} {
      incr x1 -$site_width
    }
    set x0 [best_row_end $x0 $x1 $site_width start]
    set x1 [best_row_end $x1 $x0 $site_width end]
    set trimmed [expr {$trimmed + [to_um [expr {$length - ($x1 - $x0)}]] * [to_um [expr {$row_y1 - $row_y0}]]}]
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites >= 20} {
      odb::dbRow_create $block ${name}_$index $site $x0 $row_y0 $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
puts [format "floorplan: %.1f um2 of row cut back to keep rails within %.1f um of a finger, ends pulled in by up to %.1f um" $trimmed $rail_reach $row_pull]

# taps
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# pins
set stager_box [[lindex $stager 0] getBBox]
set seg_x0 [to_um [$stager_box xMin]]
set seg_x1 [to_um [[[lindex $stager 1] getBBox] xMax]]
set loader_x0 [to_um [[[lindex $interleavers 0] getBBox] xMax]]
set loader_x1 $tone_map_x
set map_y0 [to_um [[[lindex $tone_map 1] getBBox] yMax]]
set map_y1 [to_um [[[lindex $tone_map 0] getBBox] yMin]]

# Mapper pins stand on M4 at 0.192 um. Where the gap between the tone maps is
# shorter than they need, their span grows about its centre.
set pin_spacing 0.192
set map_span [expr {[llength [find_ports map_*]] * $pin_spacing + 1.0}]
if {$map_y1 - $map_y0 < $map_span} {
  set map_centre [expr {($map_y0 + $map_y1) / 2}]
  set map_y0 [expr {$map_centre - $map_span / 2}]
  set map_y1 [expr {$map_centre + $map_span / 2}]
}
set clock_x [expr {$keepout_x1 + 30.0}]

set_io_pin_constraint -pin_names [find_ports {seg_*}] -region [format "top:%.3f-%.3f" $seg_x0 $seg_x1]
set_io_pin_constraint -pin_names [find_ports {tm_*}] -region [format "top:%.3f-%.3f" $loader_x0 $loader_x1]
set_io_pin_constraint -pin_names [find_ports {map_*}] -region [format "right:%.3f-%.3f" $map_y0 $map_y1]
set_io_pin_constraint -pin_names [find_ports {req_* rsp_* apb_* pclk presetn}] -region "left:*"
set_io_pin_constraint -pin_names [find_ports {ivl_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$clock_x + 5.0}] $tone_map_x]
set_io_pin_constraint -pin_names [find_ports {scan_en test_mode scan_in* scan_out*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + 5.0}] [expr {$keepout_x0 - 5.0}]]

# The clock and core reset stand 30 um east of the keep-out, on M5 tracks.
set track_pitch 0.048
set track_offset 0.012
set pin_x [expr {$track_offset + round(($clock_x - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer M5 -location [list $pin_x 0.1] -pin_size {0.024 0.2}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$pin_x + 1.92}] 0.1] -pin_size {0.024 0.2}

# East and west pins go on M4 only. The M6 straps run to those edges, where
# the chip feeds them, and M6 pins there shorted to them in detailed routing.
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing \
  -exclude [format "bottom:%.3f-%.3f" $keepout_x0 $keepout_x1]

write_db $::env(OUTPUT_DB)
