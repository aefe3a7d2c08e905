# expect scan_chains
# The second flip-flop of chain 3 reads scan_in[3] in place of the first
# flip-flop's output. The first flip-flop is found through any buffers or
# delay cells behind the port.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set si [[$block findBTerm "scan_in\[3\]"] getNet]
set pending [list $si]
set first "NULL"
while {[llength $pending] && $first eq "NULL"} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {$first eq "NULL"} {
  puts "broken_chain: no first flip-flop behind scan_in\[3\]"
  exit 1
}
set changed 0
set pending [list [[$first findITerm QN] getNet]]
while {[llength $pending] && !$changed} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      $load disconnect
      $load connect $si
      incr changed
      break
    }
    if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {!$changed} {
  puts "broken_chain: no second flip-flop after [$first getName]"
  exit 1
}
puts "broken_chain: the flip-flop after [$first getName] now reads scan_in\[3\]"
write_db $::env(CASE_DB)
