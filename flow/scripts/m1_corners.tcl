# The kit's deck flags M1 edges closer than 31 nm, corner to corner included,
# when every edge the marker touches is shorter than 24 nm (M1.S.4-5). The
# technology LEF gives M1 corners 18 nm, so the router can leave a V1 landing
# pad (18 by 22 nm) reaching past its pin bar that close to a short corner of
# the cell's own M1. m1_corner_cases returns each such pad as
# {net cut_box pad_box marker_box}, and m1_corner_fill closes each case with
# an M1 patch of the pad's own net.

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

# Space pairs of an outline under 31 nm near a box, each {marker_box long},
# long when an edge of 24 nm or more takes part.
proc m1_pairs {edges near} {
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
  return $markers
}

# M1.S.4-5 markers of an outline near a box, each a list of marker boxes.
# The deck merges the markers of all 31 nm space pairs before it drops those
# touching an edge of 24 nm or more, so one long edge in a group of
# overlapping markers clears the whole group.
proc m1_markers {edges near} {
  set markers [m1_pairs $edges $near]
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

# The offsets of a wire's patches (RECT), in order, read from the wire's
# encoding: the decoder's getRect takes references, which Tcl cannot pass. A
# patch is an opcode 14 entry followed by three operands (opcode 11), each
# entry's value one offset.
proc m1_wire_rects {wire} {
  set found {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} {
      continue
    }
    set offsets [list [$wire getData $i]]
    for {set j 1} {$j <= 3} {incr j} {
      if {$i + $j >= $length || ([$wire getOpcode [expr {$i + $j}]] & 31) != 11} {
        error "m1_corners: a patch of [[$wire getNet] getName] is not followed by three offsets"
      }
      lappend offsets [$wire getData [expr {$i + $j}]]
    }
    lappend found $offsets
    incr i 3
  }
  return $found
}

# M1 of the block by 1 um bucket, each shape {rect owner}: the owner is the
# net for a connected pin, a router pad or a router M1 wire or patch, and a
# name of the shape's own for a cell obstruction or an unconnected pin, which
# belong to no net of the block. Also returns the router's V1 pads as
# {net cut_box pad_box}.
proc m1_shape_index {} {
  set block [ord::get_db_block]
  set m1 [[ord::get_db_tech] findLayer M1]
  set v1 [[ord::get_db_tech] findLayer V1]
  set bucket 1000
  set buckets [dict create]
  set pads {}
  set wires 0

  set master_boxes [dict create]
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
              lappend boxes [list [$mterm getName] $box]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m1} {
          lappend boxes [list "" $box]
        }
      }
      dict set master_boxes $name $boxes
    }
    set inst_name [$inst getName]
    foreach entry [dict get $master_boxes $name] {
      lassign $entry pin box
      set owner "$inst_name/[expr {$pin eq {} ? {OBS} : $pin}]"
      if {$pin ne ""} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          set owner [$net getName]
        }
      }
      set rect [m1_box_of $inst $box]
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend buckets "$bx $by" [list $rect $owner]
        }
      }
    }
  }

  # router V1 pads, and M1 wires and patches
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    set half [expr {[$m1 getWidth] / 2}]
    $decoder begin [$net getWire]
    set x ""
    set y ""
    set rects {}
    set raw_rects ""
    set rect_count 0
    set net_pads 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set x ""
        set y ""
        continue
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] new_x new_y
        if {$x ne "" && [$decoder getLayer] eq $m1 && ($new_x != $x || $new_y != $y)} {
          lappend rects [list [expr {min($x, $new_x) - $half}] [expr {min($y, $new_y) - $half}] \
            [expr {max($x, $new_x) + $half}] [expr {max($y, $new_y) + $half}]]
        }
        set x $new_x
        set y $new_y
        continue
      }
      if {$opcode == $odb::dbWireDecoder_RECT} {
        if {[$decoder getLayer] eq $m1} {
          if {$raw_rects eq ""} {
            set raw_rects [m1_wire_rects [$net getWire]]
          }
          lassign [lindex $raw_rects $rect_count] dx0 dy0 dx1 dy1
          lappend rects [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
        incr rect_count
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
      lappend pads [list $net_name $cut $pad]
      lappend rects $pad
      incr net_pads
    }
    incr wires [expr {[llength $rects] - $net_pads}]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend buckets "$bx $by" [list $rect $net_name]
        }
      }
    }
  }
  $decoder -delete
  return [list $buckets $pads $wires]
}

# shapes of the index within a box, each once
proc m1_shapes_in {buckets window} {
  lassign $window wx0 wy0 wx1 wy1
  set bucket 1000
  set found {}
  for {set bx [expr {int(floor($wx0 / $bucket))}]} {$bx <= int(floor($wx1 / $bucket))} {incr bx} {
    for {set by [expr {int(floor($wy0 / $bucket))}]} {$by <= int(floor($wy1 / $bucket))} {incr by} {
      if {![dict exists $buckets "$bx $by"]} {
        continue
      }
      foreach shape [dict get $buckets "$bx $by"] {
        lassign [lindex $shape 0] x0 y0 x1 y1
        if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
          continue
        }
        lappend found $shape
      }
    }
  }
  return [lsort -unique $found]
}

proc m1_corner_cases {{index ""}} {
  global m1_corner_space
  if {$index eq ""} {
    set index [m1_shape_index]
  }
  lassign $index buckets pads wires
  set reach [expr {2 * $m1_corner_space}]

  # A pad inside one other shape adds no edge, and one with no shape apart
  # from it within the spacing faces nothing. Any other is a case when the
  # outline with the pad has a marker that the outline without it lacks.
  set cases {}
  foreach entry $pads {
    lassign $entry net_name cut pad
    lassign $pad px0 py0 px1 py1
    set focus [list [expr {$px0 - $reach}] [expr {$py0 - $reach}] [expr {$px1 + $reach}] [expr {$py1 + $reach}]]
    set near {}
    set inside 0
    set apart 0
    foreach shape [m1_shapes_in $buckets $focus] {
      lassign $shape rect owner
      if {$rect eq $pad && $owner eq $net_name} {
        continue
      }
      lassign $rect x0 y0 x1 y1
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
    if {$inside || !$apart} {
      continue
    }
    set near [lsort -unique $near]
    set before [m1_markers [m1_outline $near] $focus]
    foreach marker [m1_markers [m1_outline [concat $near [list $pad]]] $focus] {
      if {$marker ni $before} {
        lappend cases [list $net_name $cut $pad [lindex $marker 0]]
        break
      }
    }
  }
  puts "m1_corners: [llength $cases] router V1 pads within $m1_corner_space nm of a short M1 corner (M1.S.4-5), [llength $pads] pads and $wires router M1 wires and patches checked"
  return $cases
}

# The M1 patch that closes a case: a rectangle of the pad's own net that
# joins the pad to the shape of that net across the marker, chosen smallest
# among those whose corners come from that net's edges and the pad's. It
# keeps 31 nm from every M1 of other owners, and the outline with it has no
# space pair under 31 nm and no marker that the outline without the pad
# lacks. Returns the rectangle, or "" when none qualifies.
proc m1_patch_for {case index} {
  global m1_corner_space m1_corner_long
  lassign $case net_name cut pad marker
  lassign $pad px0 py0 px1 py1
  lassign $marker mx0 my0 mx1 my1
  set mx [expr {($mx0 + $mx1) / 2.0}]
  set my [expr {($my0 + $my1) / 2.0}]
  set margin [expr {4 * $m1_corner_space}]
  set window [list [expr {$px0 - $margin}] [expr {$py0 - $margin}] [expr {$px1 + $margin}] [expr {$py1 + $margin}]]
  set width [[[ord::get_db_tech] findLayer M1] getWidth]

  set rects {}
  set own {}
  set others {}
  set partners {}
  foreach shape [m1_shapes_in [lindex $index 0] $window] {
    lassign $shape rect owner
    if {$rect eq $pad && $owner eq $net_name} {
      continue
    }
    lappend rects $rect
    lassign $rect x0 y0 x1 y1
    if {$owner ne $net_name} {
      lappend others $rect
      continue
    }
    lappend own $rect
    if {$x0 <= $mx1 && $x1 >= $mx0 && $y0 <= $my1 && $y1 >= $my0} {
      lappend partners $rect
    }
  }
  if {![llength $partners]} {
    return ""
  }
  set before_pairs [lmap pair [m1_pairs [m1_outline $rects] $window] {lindex $pair 0}]
  set before_markers [m1_markers [m1_outline $rects] $window]

  set xs {}
  set ys {}
  foreach rect [concat $own [list $pad]] {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set candidates {}
  foreach x0 $xs {
    foreach x1 $xs {
      if {$x1 - $x0 < $width || $x0 >= $mx || $x1 <= $mx || $x0 > $px1 || $x1 < $px0} {
        continue
      }
      foreach y0 $ys {
        foreach y1 $ys {
          if {$y1 - $y0 < $width || $y0 >= $my || $y1 <= $my || $y0 > $py1 || $y1 < $py0} {
            continue
          }
          set touches 0
          foreach rect $partners {
            lassign $rect ax0 ay0 ax1 ay1
            if {$ax0 <= $x1 && $ax1 >= $x0 && $ay0 <= $y1 && $ay1 >= $y0} {
              set touches 1
              break
            }
          }
          if {!$touches} {
            continue
          }
          set clear 1
          foreach rect $others {
            lassign $rect ax0 ay0 ax1 ay1
            set dx [expr {max(0, $ax0 - $x1, $x0 - $ax1)}]
            set dy [expr {max(0, $ay0 - $y1, $y0 - $ay1)}]
            if {hypot($dx, $dy) < $m1_corner_space} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend candidates [list [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  foreach candidate [lsort -integer -index 0 [lsort -dictionary $candidates]] {
    set patch [lrange $candidate 1 end]
    set outline [m1_outline [concat $rects [list $pad $patch]]]
    set fits 1
    foreach pair [m1_pairs $outline $window] {
      if {[lindex $pair 0] ni $before_pairs} {
        set fits 0
        break
      }
    }
    if {$fits} {
      foreach found [m1_markers $outline $window] {
        if {$found ni $before_markers} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      return $patch
    }
  }
  return ""
}

# Each case gets its patch, appended to its net's routing as a rectangle
# (DEF RECT), as the router writes its own patches. The stage fails when a
# case has no patch or a case is still found afterwards.
proc m1_corner_fill {} {
  set block [ord::get_db_block]
  set m1 [[ord::get_db_tech] findLayer M1]
  set index [m1_shape_index]
  set cases [m1_corner_cases $index]
  set patches {}
  foreach case $cases {
    lassign $case net_name cut pad
    set patch [m1_patch_for $case $index]
    if {$patch eq ""} {
      error "m1_corners: no M1 patch closes the pad of $net_name at [join $pad { }]"
    }
    lappend patches [list $net_name $patch]
  }
  foreach entry $patches {
    lassign $entry net_name patch
    lassign $patch x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $net_name] getWire]
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    $encoder -delete
    puts "m1_corners: $net_name patched with M1 [join $patch { }]"
  }
  set left [m1_corner_cases]
  if {[llength $left]} {
    error "m1_corners: [llength $left] router V1 pads still within the M1.S.4-5 spacing after [llength $patches] patches"
  }
  return $patches
}
