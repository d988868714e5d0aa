# Lane clock tree preparation

# Take the RAM clock pins off the clock net before the tree is built.
# The tree builder would put them on a macro tree of their own, clocked well before the flops,
# so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set ::edb_ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::edb_ram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::edb_ram_clock_pins] RAM clock pins held back from the tree"
