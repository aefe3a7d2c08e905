source $::env(SCRIPTS_DIR)/load.tcl

set check $::env(FLOW_CHECK)
set failures 0
set block [ord::get_db_block]

proc flaw {message} {
  global failures
  incr failures
  puts "flow_checks: FAIL $message"
}

# constraints
# check_setup returns 1 only when it finds no unconstrained endpoint, unclocked
# register, port without a delay or combinational loop.
if {![check_setup -verbose]} {
  flaw "check_setup found unconstrained or unclocked logic"
}

# macros
if {$check in {floorplan pdn place}} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$master getName] ni $::env(MACRO_NAMES)} {
      flaw "$name is an unexpected macro [$master getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      flaw "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      flaw "$name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flaw "$name lies outside the core"
    }
  }
  if {[llength $macros] == 0} {
    flaw "no macro in the design"
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flaw "[$first getName] overlaps [$second getName]"
      }
    }
  }
  puts "flow_checks: [llength $macros] macros"
}

# supplies
if {$check in {pdn place}} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      flaw "no $supply net"
    } elseif {![$net isSpecial] || [llength [$net getSWires]] == 0} {
      flaw "$supply has no grid"
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 20} {
          flaw "[$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
      }
    }
  }
  if {$open > 20} {
    flaw "[expr {$open - 20}] more unconnected supply pins"
  }
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
      flaw "power grid check of $supply: $message"
    }
  }
}

# placement
if {$check eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    flaw "illegal placement: $message"
  }
}

if {$failures > 0} {
  puts "flow_checks: FAIL $check ($failures problems)"
  exit 1
}
puts "flow_checks: PASS $check"
