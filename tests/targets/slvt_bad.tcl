# Lane with every other LVT cell in SLVT

read_db $::env(TARGET_GOOD)
set database [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match *FILLER* $name] || [string match *DECAP* $name]} continue
  incr index
  if {$index % 2} continue
  set twin [$database findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "Swapped $swapped cells to SLVT"
write_db $::env(TARGET_BAD)
