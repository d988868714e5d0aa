# Bad lane floorplan for the floorplan check

read_db $::env(CHECK_GOOD)
set block [ord::get_db_block]

# Turn an east RAM to face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set ram $inst
  }
}
$ram setPlacementStatus PLACED
$ram setOrient MY

# Break scan chain 0 after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  foreach buffer_pin [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
    foreach output [[$buffer_pin getInst] getITerms] {
      if {[$output isOutputSignal]} {
        foreach iterm [[$output getNet] getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set first [$iterm getInst]
          }
        }
      }
    }
  }
}
[$first findITerm QN] disconnect

write_db $::env(CHECK_BAD)
puts "Wrote $::env(CHECK_BAD)"
