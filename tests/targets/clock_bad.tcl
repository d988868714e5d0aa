# Clock pin behind a chain of buffers

# Insert three buffers in front of one clock pin, at the pin's own cell
read_db $::env(TARGET_GOOD)
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $::env(TARGET_BAD_INSTANCE) [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] == 0} {
  puts "ERROR: no instance matches $::env(TARGET_BAD_INSTANCE)"
  exit 2
}
set inst [$block findInst [lindex $names 0]]
set pin [$inst findITerm $::env(TARGET_BAD_PIN)]
set net [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$inst getLocation] x y
$pin disconnect
for {set index 0} {$index < 3} {incr index} {
  set buffer [odb::dbInst_create $block $master bad_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_delay_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "Delayed [$inst getName]/[[$pin getMTerm] getName] by three buffers"
write_db $::env(TARGET_BAD)
