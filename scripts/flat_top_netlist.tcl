# Top netlist for flat timing

# Read the placed or routed top
set odb $::env(FLAT_TOP_ODB)
set netlist $::env(FLAT_TOP_NETLIST)
puts "flat: reading $odb"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "edb_top"} {
  error "$odb holds [$block getName], not edb_top"
}

# Find cells with no signal pins
# Taps and fill have no Liberty view, so they are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "flat: leaving out [join $physical {, }]"

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "flat: wrote $netlist"
