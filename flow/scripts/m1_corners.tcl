# The kit's deck flags M1 edges closer than 31 nm, corner to corner included,
# when every edge the marker touches is shorter than 24 nm (M1.S.4-5). The
# technology LEF gives M1 corners 18 nm, so the router can leave a V1 landing
# pad (18 by 22 nm) reaching past its pin bar that close to a short corner of
# the cell's own M1. m1_corner_cases returns each such pad as
# {net cut_box pad_box marker_box}.

set m1_corner_space 31
set m1_corner_long 24

# cell shape in block coordinates
proc m1_box_of {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "m1_corners: [$inst getName] stands in $orient"
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# outline of a union of boxes
proc m1_outline {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set nx [llength $xs]
  set ny [llength $ys]
  set covered [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set i0 [lsearch -exact -integer -sorted $xs $x0]
    set i1 [lsearch -exact -integer -sorted $xs $x1]
    set j0 [lsearch -exact -integer -sorted $ys $y0]
    set j1 [lsearch -exact -integer -sorted $ys $y1]
    for {set i $i0} {$i < $i1} {incr i} {
      for {set j $j0} {$j < $j1} {incr j} {
        dict set covered "$i $j" 1
      }
    }
  }
  set edges {}
  # vertical edges
  for {set i 0} {$i < $nx} {incr i} {
    set x [lindex $xs $i]
    set open ""
    for {set j 0} {$j <= $ny} {incr j} {
      set side ""
      if {$j < $ny - 1} {
        set left [dict exists $covered "[expr {$i - 1}] $j"]
        set right [dict exists $covered "$i $j"]
        if {$left && !$right} {
          set side right
        } elseif {$right && !$left} {
          set side left
        }
      }
      if {$open ne "" && $side ne [lindex $open 0]} {
        lassign $open open_side start
        lappend edges [list $open_side $x [lindex $ys $start] $x [lindex $ys $j]]
        set open ""
      }
      if {$side ne "" && $open eq ""} {
        set open [list $side $j]
      }
    }
  }
  # horizontal edges
  for {set j 0} {$j < $ny} {incr j} {
    set y [lindex $ys $j]
    set open ""
    for {set i 0} {$i <= $nx} {incr i} {
      set side ""
      if {$i < $nx - 1} {
        set below [dict exists $covered "$i [expr {$j - 1}]"]
        set above [dict exists $covered "$i $j"]
        if {$below && !$above} {
          set side top
        } elseif {$above && !$below} {
          set side bottom
        }
      }
      if {$open ne "" && $side ne [lindex $open 0]} {
        lassign $open open_side start
        lappend edges [list $open_side [lindex $xs $start] $y [lindex $xs $i] $y]
        set open ""
      }
      if {$side ne "" && $open eq ""} {
        set open [list $side $i]
      }
    }
  }
  return $edges
}

proc m1_edge_length {edge} {
  lassign $edge side x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# marker end on a long edge
proc m1_reaches_long {edge low high ends} {
  global m1_corner_long
  lassign $edge side x0 y0 x1 y1
  set vertical [expr {$side in {left right}}]
  set start [expr {$vertical ? $y0 : $x0}]
  set stop [expr {$vertical ? $y1 : $x1}]
  foreach {position point} [list $start "$x0 $y0" $stop "$x1 $y1"] {
    if {$position >= $low && $position <= $high} {
      foreach other [dict get $ends $point] {
        if {[m1_edge_length $other] >= $m1_corner_long} {
          return 1
        }
      }
    }
  }
  return 0
}

# M1.S.4-5 markers of an outline near a box, each a list of marker boxes.
# The deck merges the markers of all 31 nm space pairs before it drops those
# touching an edge of 24 nm or more, so one long edge in a group of
# overlapping markers clears the whole group.
proc m1_markers {edges near} {
  global m1_corner_space m1_corner_long
  lassign $near nx0 ny0 nx1 ny1
  set ends [dict create]
  set facing [dict create right {} top {} left {} bottom {}]
  foreach edge $edges {
    lassign $edge side x0 y0 x1 y1
    dict lappend ends "$x0 $y0" $edge
    dict lappend ends "$x1 $y1" $edge
    if {$x1 >= $nx0 && $x0 <= $nx1 && $y1 >= $ny0 && $y0 <= $ny1} {
      dict lappend facing $side $edge
    }
  }
  # space pairs
  set markers {}
  foreach {first second} {right left top bottom} {
    foreach a [dict get $facing $first] {
      lassign $a side ax0 ay0 ax1 ay1
      foreach b [dict get $facing $second] {
        lassign $b other bx0 by0 bx1 by1
        if {$first eq "right"} {
          lassign [list [expr {$bx0 - $ax0}] $ay0 $ay1 $by0 $by1] across a_low a_high b_low b_high
        } else {
          lassign [list [expr {$by0 - $ay0}] $ax0 $ax1 $bx0 $bx1] across a_low a_high b_low b_high
        }
        if {$across <= 0 || $across >= $m1_corner_space} {
          continue
        }
        set along [expr {max(0, $b_low - $a_high, $a_low - $b_high)}]
        if {hypot($across, $along) >= $m1_corner_space} {
          continue
        }
        set reach [expr {sqrt($m1_corner_space * $m1_corner_space - $across * $across)}]
        set long [expr {[m1_edge_length $a] >= $m1_corner_long || [m1_edge_length $b] >= $m1_corner_long
          || [m1_reaches_long $a [expr {$b_low - $reach}] [expr {$b_high + $reach}] $ends]
          || [m1_reaches_long $b [expr {$a_low - $reach}] [expr {$a_high + $reach}] $ends]}]
        set a_start [expr {max($a_low, $b_low - $reach)}]
        set a_stop [expr {min($a_high, $b_high + $reach)}]
        set b_start [expr {max($b_low, $a_low - $reach)}]
        set b_stop [expr {min($b_high, $a_high + $reach)}]
        set low [expr {min($a_start, $b_start)}]
        set high [expr {max($a_stop, $b_stop)}]
        if {$first eq "right"} {
          set box [list $ax0 $low $bx0 $high]
        } else {
          set box [list $low $ay0 $high $by0]
        }
        lappend markers [list $box $long]
      }
    }
  }
  # group touching markers
  set groups {}
  foreach marker $markers {
    lassign $marker box long
    lassign $box x0 y0 x1 y1
    set merged [list [list $box] $long $box]
    set rest {}
    foreach group $groups {
      lassign $group boxes group_long extent
      lassign $extent gx0 gy0 gx1 gy1
      set touch 0
      if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} {
        foreach other $boxes {
          lassign $other ox0 oy0 ox1 oy1
          if {$ox1 >= $x0 && $ox0 <= $x1 && $oy1 >= $y0 && $oy0 <= $y1} {
            set touch 1
            break
          }
        }
      }
      if {!$touch} {
        lappend rest $group
        continue
      }
      lassign $merged merged_boxes merged_long merged_extent
      lassign $merged_extent mx0 my0 mx1 my1
      set merged [list [concat $merged_boxes $boxes] [expr {$merged_long || $group_long}] \
        [list [expr {min($mx0, $gx0)}] [expr {min($my0, $gy0)}] [expr {max($mx1, $gx1)}] [expr {max($my1, $gy1)}]]]
    }
    set groups [lappend rest $merged]
  }
  set found {}
  foreach group $groups {
    lassign $group boxes long
    if {!$long} {
      lappend found [lsort $boxes]
    }
  }
  return $found
}

proc m1_corner_cases {} {
  global m1_corner_space
  set block [ord::get_db_block]
  set m1 [[ord::get_db_tech] findLayer M1]
  set v1 [[ord::get_db_tech] findLayer V1]
  set bucket 1000
  set reach [expr {2 * $m1_corner_space}]

  # cell M1 by 1 um bucket
  set master_boxes [dict create]
  set cell_boxes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m1} {
              lappend boxes $box
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m1} {
          lappend boxes $box
        }
      }
      dict set master_boxes $name $boxes
    }
    foreach box [dict get $master_boxes $name] {
      set rect [m1_box_of $inst $box]
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend cell_boxes "$bx $by" $rect
        }
      }
    }
  }

  # router V1 pads
  set pads {}
  set pad_boxes [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        continue
      }
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      if {[$via getBottomLayer] ne $m1} {
        continue
      }
      set cut ""
      set pad ""
      foreach box [$via getBoxes] {
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[$box getTechLayer] eq $m1} {
          set pad $rect
        } elseif {[$box getTechLayer] eq $v1} {
          set cut $rect
        }
      }
      lappend pads [list [$net getName] $cut $pad]
      dict lappend pad_boxes "[expr {$x / $bucket}] [expr {$y / $bucket}]" $pad
    }
  }
  $decoder -delete

  # A pad inside one cell box adds no edge, and one with no box apart from it
  # within the spacing faces nothing. Any other is a case when the outline
  # with the pad has a marker that the outline without it lacks.
  set cases {}
  foreach entry $pads {
    lassign $entry net_name cut pad
    lassign $pad px0 py0 px1 py1
    set wx0 [expr {$px0 - $reach}]
    set wy0 [expr {$py0 - $reach}]
    set wx1 [expr {$px1 + $reach}]
    set wy1 [expr {$py1 + $reach}]
    set near {}
    set inside 0
    set apart 0
    foreach bx [lsort -unique [list [expr {$wx0 / $bucket}] [expr {$wx1 / $bucket}]]] {
      foreach by [lsort -unique [list [expr {$wy0 / $bucket}] [expr {$wy1 / $bucket}]]] {
        foreach source {cell_boxes pad_boxes} {
          if {![dict exists [set $source] "$bx $by"]} {
            continue
          }
          foreach rect [dict get [set $source] "$bx $by"] {
            lassign $rect x0 y0 x1 y1
            if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1 || $rect eq $pad} {
              continue
            }
            if {$x0 <= $px0 && $y0 <= $py0 && $x1 >= $px1 && $y1 >= $py1} {
              set inside 1
            }
            set dx [expr {max(0, $x0 - $px1, $px0 - $x1)}]
            set dy [expr {max(0, $y0 - $py1, $py0 - $y1)}]
            if {($dx > 0 || $dy > 0) && hypot($dx, $dy) < $m1_corner_space} {
              set apart 1
            }
            lappend near $rect
          }
        }
      }
    }
    if {$inside || !$apart} {
      continue
    }
    set near [lsort -unique $near]
    set focus [list $wx0 $wy0 $wx1 $wy1]
    set before [m1_markers [m1_outline $near] $focus]
    foreach marker [m1_markers [m1_outline [concat $near [list $pad]]] $focus] {
      if {$marker ni $before} {
        lappend cases [list $net_name $cut $pad [lindex $marker 0]]
        break
      }
    }
  }
  puts "m1_corners: [llength $cases] router V1 pads within $m1_corner_space nm of a short M1 corner (M1.S.4-5), [llength $pads] pads checked"
  return $cases
}

# Each case's net loses its wire and the router routes it again with a V1
# obstruction over the cut it used. The obstructions stay until no case is
# left, so a later round cannot go back to an earlier cut.
proc m1_corner_repair {drc_report} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set cases [m1_corner_cases]
  set obstructions {}
  set rounds 0
  while {[llength $cases] && $rounds < 3} {
    foreach case $cases {
      lassign $case net_name cut
      lassign $cut x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $v1 $x0 $y0 $x1 $y1]
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "m1_corners: $net_name rerouted off the V1 cut at [join $cut { }]"
    }
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    set cases [m1_corner_cases]
    incr rounds
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $cases]} {
    error "m1_corners: [llength $cases] router V1 pads still within the M1.S.4-5 spacing after $rounds reroutes"
  }
  return $rounds
}
