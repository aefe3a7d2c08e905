# expect scan_chains
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set si [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$si getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [[$inst findITerm QN] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        $load connect $si
      }
    }
  }
}
write_db $::env(CASE_DB)
