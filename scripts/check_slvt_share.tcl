set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(SLVT_DB)]} {
  set database $::env(SLVT_DB)
} else {
  set database [file join $root build flow 3_2_scan_stitch.odb]
}
set limit_pct 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
  if {![string is double -strict $limit_pct] || $limit_pct < 0 || $limit_pct > 100} {
    puts "slvt_share: FAIL SLVT_LIMIT_PCT '$limit_pct' is no percentage"
    exit 2
  }
}
if {![file readable $database]} {
  puts "slvt_share: FAIL cannot read $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: FAIL $database holds no block"
  exit 2
}

# Welltaps, fill and decap are left out: the flow places them whatever the
# logic, and the fill of a routed block would dilute the share.
proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# count by flavour
set counts [dict create R 0 L 0 SL 0 other 0]
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[physical_only $master]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$cells == 0} {
  puts "slvt_share: FAIL no standard cells in $database"
  exit 2
}

set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $cells}]
puts "slvt_share: $database"
puts [format "slvt_share: %d standard cells: LVT %d, RVT %d, SLVT %d, other %d; not counted: %d macros, %d tap, fill and decap cells" \
  $cells [dict get $counts L] [dict get $counts R] $slvt [dict get $counts other] $macros $physical]
puts [format "slvt_share: with tap, fill and decap cells counted, SLVT is %.2f%% of %d" \
  [expr {100.0 * $slvt / ($cells + $physical)}] [expr {$cells + $physical}]]
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL SLVT is %.2f%% of standard cells, above %.2f%%" $share $limit_pct]
  exit 1
}
puts [format "slvt_share: pass, SLVT is %.2f%% of standard cells, limit %.2f%%" $share $limit_pct]
