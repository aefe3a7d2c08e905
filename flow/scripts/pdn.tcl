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
