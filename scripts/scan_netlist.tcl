# Gate netlist of a placed database

read_db $::env(SCAN_ODB)

# Leave out taps, fill and decaps, which have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist with a title line
set netlist $::env(SCAN_NETLIST)
write_verilog -remove_cells $physical $netlist.body
set body [open $netlist.body]
set handle [open $netlist w]
puts $handle "// Written by scripts/scan_netlist.tcl from $::env(SCAN_ODB)"
fcopy $body $handle
close $body
close $handle
file delete $netlist.body
puts "Wrote $netlist from $::env(SCAN_ODB), without [llength $physical] physical-only masters"
