source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/common.tcl

# The swap runs ahead of the grid stage, whose global_connect then ties the
# new flops to the supplies.
set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: no master $name"
  }
  return $master
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en drives no net"
}

# Scan inputs stay on one tie cell until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN?x[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flavour L
if {[llength $flops] > 0} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
}
set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_$flavour] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[is_reset_sync_stage $name]} {
    continue
  }
  regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> inverted drive flavour
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$inverted eq "N"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net

  # SDFH has QN only, so a flop with Q gets an inverter behind it.
  if {$inverted eq "N"} {
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_inverted]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$flavour] ${name}_output]
    [$inverter findITerm A] connect $inverted_net
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to SDFH"
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_reset_sync_stage $name]} {
    puts "scan_swap: kept out of scan: $name"
  } else {
    puts "scan_swap: plain flip-flop left: $name ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain flip-flops outside the reset synchronizers are not scan flip-flops"
}

write_db $::env(OUTPUT_DB)
