# Layout picture, cell outlines by kind

read_db $::env(EDB_PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(EDB_PICTURE_BOXES) w]

# Write the die and core outlines
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write each instance by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} {
    set kind physical
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "Picture: outlines of [llength [$block getInsts]] instances in $::env(EDB_PICTURE_BOXES)"
