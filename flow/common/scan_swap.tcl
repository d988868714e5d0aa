# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 920 "The design has no scan_en port."
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Replace each plain flop by the scan flop of the same drive.
# The reset synchronizers stay plain, because test_mode bypasses them.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match *rst_sync* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for $name."
  }

  # Note the flop's nets, then build the scan flop under the same name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced, $kept synchronizer flops kept plain"

# Check the constraint queries on the scan netlist
# Endpoints are checked once the chains are stitched, since SI pins float until then.
source $::env(EDB_COMMON_DIR)/checks.tcl
edb_check_sdc
