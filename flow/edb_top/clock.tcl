# Top clock tree preparation

# Take the read enable and credit capture registers off the clock net before the tree is built.
# Each stands beside its own lane, far from the rest of the top's registers, and the tree builder
# reached them only through long unbalanced wires, up to 250 ps late. They are clocked from
# their lane's clock branch after the tree is built.
set block [ord::get_db_block]
set ::edb_side_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(EDB_SIDE_FLOPS) {
    if {![string match $pattern $name]} continue
    if {![regexp {(?:rd_en|g_lane)\\?\[([0-9]+)\\?\]} $name -> lane]} {
      error "Clock: no lane index in $name"
    }
    set iterm [$inst findITerm CLK]
    lappend ::edb_side_flops [list $name $lane [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::edb_side_flops] lane-side registers held back from the tree"
