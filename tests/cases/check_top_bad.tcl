# Bad top floorplan for the top check

read_db $::env(CHECK_GOOD)
set block [ord::get_db_block]

# Widen the channel west of lane 4 past 12 um
set lane [$block findInst u_lane4]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y

# Cut the ring domain chain after its first flop
set first ""
foreach net [list [[$block findBTerm {scan_in[35]}] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal]} continue
        foreach load [[$output getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} {
            set first [$load getInst]
          }
        }
      }
    }
  }
}
[$first findITerm QN] disconnect

write_db $::env(CHECK_BAD)
puts "Wrote $::env(CHECK_BAD)"
