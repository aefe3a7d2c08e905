source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# An M7 strap is five 0.544 um fingers, because the deck allows no M6 or M7
# shape wider than 0.64 um. pdngen drops a finger closer than about 0.25 um to
# the next, so they stand 0.8 um apart. Five fingers (2.72 um of metal) leave
# 1.66 um between a VDD and a VSS strap; three fingers dropped 6.8% on VDD at
# the first measured power (68.5 mW, run signoff-1).
set strap_pitch 10.8
set first_vdd 2.16
set pair_offset 5.4
set m7_width 0.544
set m7_finger_pitch 0.8

# M6 runs along the rails and would cut every rail under it off its via
# stacks. Each M6 strap is therefore five 0.288 um fingers, one on every
# second rail of its own net (VDD rails lie at 0.27 + 0.54k um), which leaves
# room for the other net's stacks.
set m6_width 0.288
set m6_finger_pitch 1.08
set m6_first_vdd 2.43
set m6_pair_offset 5.13

# rails and M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M7} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
foreach finger {-2 -1 0 1 2} {
  set centre [expr {$first_vdd + $finger * $m7_finger_pitch}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pair_offset - $m7_width}] \
    -pitch $strap_pitch -offset [expr {fmod($centre - $core_x0 + $strap_pitch, $strap_pitch)}] \
    -starts_with POWER -extend_to_boundary
}

# Rails take a short stack up to M7, so M2 to M5 under the straps stay free
# for signals. V6 cuts need 45 nm of space and the default arrays leave 34,
# so every array here has a pitch of 0.08 um (48 nm between 32 nm cuts).
add_pdn_connect -grid core -layers {M1 M7} -max_columns 2 -cut_pitch {0.08 0.08}

# The M6 mesh is a grid of its own. In the rail grid pdngen would take M6 for
# the layer that every rail must cross and fail on channels.
define_pdn_grid -name mesh -voltage_domains CORE -pins {M6} -starts_with POWER
foreach finger {-2 -1 0 1 2} {
  set centre [expr {$m6_first_vdd + $finger * $m6_finger_pitch}]
  add_pdn_stripe -grid mesh -layer M6 -width $m6_width -spacing [expr {$m6_pair_offset - $m6_width}] \
    -pitch $strap_pitch -offset [expr {fmod($centre - $core_y0 + $strap_pitch, $strap_pitch)}] \
    -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM supply pins are M4 bars, reached from the M7 straps over the macro.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -halo {2.16 2.16 2.16 2.16} \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -max_columns 4 -cut_pitch {0.08 0.08}

pdngen

# Each M6 finger lies on a rail of its own net, so where it crosses an M7
# finger the rail's stack and the mesh's connect both put a V6 array, offset
# from each other, which breaks the 45 nm cut spacing. The stack's M6 pad lies
# on the finger, so its V6 array is redundant there and is removed.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
foreach net_name {VDD VSS} {
  set v6 {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_layers $box] eq {M6 M7}} {
        lappend v6 $box
      }
    }
  }
  # bucket by the 1.08 um cell of the via's centre
  set cells [dict create]
  foreach box $v6 {
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / 1080}] [expr {([$box yMin] + [$box yMax]) / 2 / 1080}]"
    dict lappend cells $key $box
  }
  foreach box $v6 {
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2 / 1080}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2 / 1080}]
    set larger 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $cells "[expr {$cx + $dx}] [expr {$cy + $dy}]"]} {
          continue
        }
        foreach other [dict get $cells "[expr {$cx + $dx}] [expr {$cy + $dy}]"] {
          if {$other eq $box} {
            continue
          }
          if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] &&
              [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] &&
              double([$other getDX]) * [$other getDY] > $area} {
            set larger 1
          }
        }
      }
    }
    if {$larger} {
      lappend doomed $box
    }
  }
}
if {[info exists doomed]} {
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "pdn: $removed stack V6 arrays removed under mesh vias"

# mesh over the SRAMs
# pdngen cuts the M6 mesh at every SRAM and its halo, so a channel between
# SRAM columns hangs on its M7 straps alone. The fakerams block only M1 to
# M4, so a cut M6 finger is carried straight across the SRAM, or to the die
# edge where the SRAM stands at the core's edge, wherever no other M6 shape
# stands within 60 nm of it. The deck allows no bend in M6, so a finger goes
# on only where each of the SRAM grid's stack pads that it meets lies wholly
# inside it, on a supply bar of its own net, which also joins it to M7.
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set bridge_halo [um 2.5]
set clearance [um 0.06]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# supply M6 near the SRAMs
set near_m6 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach sram $srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {[$box xMin] < $sx1 + $bridge_halo && [$box xMax] > $sx0 - $bridge_halo &&
            [$box yMin] < $sy1 && [$box yMax] > $sy0} {
          lappend near_m6 [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
}

set bridges 0
set blocked 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [um 5.0] && [$box getDY] < [um 0.4]} {
        dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [lindex [$net getSWires] 0]
  dict for {key spans} $rows {
    lassign $key y0 y1
    set gaps {}
    set reach [$die xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$die xMax] [$die xMax]]]] {
      lassign $span x0 x1
      if {$x0 > $reach} {
        lappend gaps [list $reach $x0]
      }
      set reach [expr {max($reach, $x1)}]
    }
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set crossed {}
      set whole 1
      foreach sram $srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {$sx0 < $gap_x1 && $sx1 > $gap_x0 && $sy0 < $y1 && $sy1 > $y0} {
          lappend crossed $sram
          set whole [expr {$whole && $sy0 <= $y0 && $sy1 >= $y1}]
        }
      }
      if {![llength $crossed] || !$whole} {
        continue
      }
      set crossed [lsort -integer -index 0 $crossed]
      set west [expr {[lindex $crossed 0 0] - $gap_x0}]
      set east [expr {$gap_x1 - [lindex $crossed end 2]}]
      if {($gap_x0 > [$die xMin] && $west > $bridge_halo) || ($gap_x1 < [$die xMax] && $east > $bridge_halo)} {
        continue
      }
      set clear 1
      foreach shape $near_m6 {
        lassign $shape owner ox0 oy0 ox1 oy1
        if {$ox0 >= $gap_x1 + $clearance || $ox1 <= $gap_x0 - $clearance ||
            $oy0 >= $y1 + $clearance || $oy1 <= $y0 - $clearance} {
          continue
        }
        if {$owner ne $net_name || $oy0 < $y0 || $oy1 > $y1} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        incr blocked
        continue
      }
      odb::dbSBox_create $wire $m6 $gap_x0 $y0 $gap_x1 $y1 STRIPE
      incr bridges
    }
  }
}
puts "pdn: $bridges M6 fingers carried over the SRAMs, $blocked left cut by stack pads they cannot hold"

# The router spaces its V1 cuts from a rail stack's V1 by the technology's
# rule, which is shorter than the deck's 30 nm corner-to-corner spacing
# (V1.S.3). A V1 obstruction 30 nm wider than each stack's cuts keeps the
# router's cuts out of that corner.
proc merge_box {box other} {
  if {$box eq ""} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
}

set margin [um 0.030]
set v1 [[ord::get_db_tech] findLayer V1]
set blocked 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne {M1 M2}} {
        continue
      }
      set via [$box getBlockVia]
      set cuts [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$box getViaXY] x y
      set extent {}
      foreach cut $cuts {
        if {[$cut getTechLayer] eq $v1} {
          set extent [merge_box $extent [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]]
        }
      }
      if {$extent eq ""} {
        continue
      }
      lassign $extent x0 y0 x1 y1
      odb::dbObstruction_create $block $v1 [expr {$x + $x0 - $margin}] [expr {$y + $y0 - $margin}] \
        [expr {$x + $x1 + $margin}] [expr {$y + $y1 + $margin}]
      incr blocked
    }
  }
}
puts "pdn: $blocked V1 obstructions around rail stack cuts"

# every supply must reach the straps
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName] has no $pin net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

write_db $::env(OUTPUT_DB)
