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
