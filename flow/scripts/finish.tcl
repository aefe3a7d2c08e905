source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

set start [clock seconds]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fill
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires over them. The placer matches each gap's implant, so every
# flavour's fillers are given. The half-site filler closes every gap.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# rail stack V1 beside a pin's V1
# Some cells carry V1 in their pins (the scan enable of SDFHx1, 36 nm from the
# rail). Where such a cut lands within the deck's 30 nm corner spacing
# (V1.S.3) of a rail stack's V1, the stack's M1 to M2 via goes. The rail keeps
# the stacks under the other fingers of its group.
proc via_layer_names {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# corner-to-corner distance of two cuts, or infinity where they face each
# other along x or y, which other rules govern
proc corner_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 1e9
  }
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

set v1 [[ord::get_db_tech] findLayer V1]
set corner_space [um 0.030]
set bucket 540
set pin_cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $v1} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        set cut [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        dict lappend pin_cuts "[expr {($x + $x0) / $bucket}] [expr {($y + $y0) / $bucket}]" $cut
      }
    }
  }
}
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layer_names $box] ne {M1 M2}} {
        continue
      }
      set via [$box getBlockVia]
      set cuts [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$box getViaXY] vx vy
      set clash 0
      foreach cut $cuts {
        if {[$cut getTechLayer] ne $v1} {
          continue
        }
        set rect [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
        set bx [expr {[lindex $rect 0] / $bucket}]
        set by [expr {[lindex $rect 1] / $bucket}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
            if {![dict exists $pin_cuts $key]} {
              continue
            }
            foreach pin_cut [dict get $pin_cuts $key] {
              if {[corner_gap $rect $pin_cut] < $corner_space} {
                set clash 1
              }
            }
          }
        }
      }
      if {$clash} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "finish: $dropped rail stack V1 vias removed beside pin V1s"

# SRAM stacks at a supply bar's end or beside a signal pin
# The SRAM grid puts an M4 to M7 stack wherever an M7 finger crosses an SRAM's
# M4 supply bar, with an M4 pad of the bar's 96 nm height. Where the finger
# crosses the bar's end, the pad is as narrow as the overlap (0.22 um at the
# block buffers' pin edge), and the deck forbids a narrow M4 whose height is an
# even multiple of its 24 nm width (M4.W.3). A bar ends 24 nm from the signal
# pins of its row, so a pad there can also lie within M4's 40 nm spacing of the
# router's wire into a connected pin (M4.S.2). The SRAMs have no layout of their own to
# merge such a pad into, so these stacks are removed whole; the bar keeps the
# stacks of its other fingers. Whole-GDS KLayout run of close-2: 218 M4.W.3
# and 68 M4.S.2 markers, all on such pads.
set m4 [[ord::get_db_tech] findLayer M4]
set narrow_width [um 0.481]
set m4_space [um 0.040]
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "finish: SRAM [$inst getName] stands in $orient"
  }
  foreach mterm [$master getMTerms] {
    # only a connected pin gets the router's wire
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getSigType] in {POWER GROUND} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        lappend macro_pins [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
}
# pins by 1 um row of their centre
set pin_rows [dict create]
foreach pin $macro_pins {
  dict lappend pin_rows [expr {([lindex $pin 1] + [lindex $pin 3]) / 2 / 1000}] $pin
}
proc inside_macro {box macros} {
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set stacks_narrow 0
set stacks_pin 0
set stack_boxes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pads {}
    set parts [dict create]
    foreach box [$swire getWires] {
      if {!([$box isVia] || [[$box getTechLayer] getName] in {M5 M6})} {
        continue
      }
      set key "[expr {([$box xMin] + [$box xMax]) / 2 / 1000}] [expr {([$box yMin] + [$box yMax]) / 2 / 1000}]"
      dict lappend parts $key $box
      if {[$box isVia] && [via_layer_names $box] eq {M4 M5} && [inside_macro $box $macros]} {
        lappend pads $box
      }
    }
    set doomed {}
    foreach pad $pads {
      lassign [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] x0 y0 x1 y1
      set reason ""
      if {$x1 - $x0 < $narrow_width} {
        set reason narrow
      } else {
        set row [expr {($y0 + $y1) / 2 / 1000}]
        foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          if {![dict exists $pin_rows $near]} {
            continue
          }
          foreach pin [dict get $pin_rows $near] {
            lassign $pin px0 py0 px1 py1
            set gap [expr {max($px0 - $x1, $x0 - $px1)}]
            if {$py0 < $y1 && $y0 < $py1 && $gap < $m4_space} {
              set reason pin
            }
          }
        }
      }
      if {$reason eq ""} {
        continue
      }
      incr stacks_$reason
      # the stack: every via and M5 or M6 pad of this supply within the pad
      set cx [expr {($x0 + $x1) / 2 / 1000}]
      set cy [expr {($y0 + $y1) / 2 / 1000}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$cx + $dx}] [expr {$cy + $dy}]"
          if {![dict exists $parts $key]} {
            continue
          }
          foreach box [dict get $parts $key] {
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
                && $box ni $doomed} {
              lappend doomed $box
            }
          }
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr stack_boxes
    }
  }
}
puts "finish: SRAM stacks removed, $stacks_narrow at a supply bar's end and $stacks_pin beside a signal pin ($stack_boxes shapes)"

# every row covered from end to end
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] {}
}
set fillers 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]]} {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $rows [$box yMin]]] {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $reach} {
      break
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
    if {$gaps <= 20} {
      puts [format "finish: row %s open at x %.3f um" [$row getName] [to_um $reach]]
    }
  }
}
if {$gaps > 0} {
  error "finish: $gaps rows are not filled"
}

set summary [open $reports/finish_summary.rpt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "fill cells %d" $fillers]
puts $summary [format "rows %d, all filled" [llength [$block getRows]]]
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [string trim [read [open $reports/finish_summary.rpt]]]
save_layout_image $reports/final.png

# final views of the layout, all ahead of extraction
write_db $::env(OUTPUT_DB)
write_def $results/6_final.def
write_verilog $results/6_final.v
