# Flow stop checks against bad inputs

# Run each check on a broken copy of the placed lane; each must stop with its own error
source $::env(EDB_COMMON_DIR)/checks.tcl
set placed $::env(RESULTS_DIR)/3_place.odb
set passed 0

# Expect a check to stop with the given message id
proc expect_stop {name id script} {
  global passed
  set failed [catch {uplevel #0 $script} message]
  if {$failed && [string match "*$id*" $message]} {
    puts "Bad input '$name': stopped with $id, as it must"
    incr passed
  } elseif {$failed} {
    puts "Bad input '$name': stopped, but not with $id: $message"
  } else {
    puts "Bad input '$name': the check passed it"
  }
}

# Read the placed lane with the slow libraries
read_db $placed
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Ports left without a delay, before any full SDC is read
read_sdc tests/flow/missing_delay.sdc
expect_stop "ports without delays" FLW-0911 { edb_check_constrained }

# An SDC query that matches nothing
set ::env(EDB_SDC) tests/flow/bad_query.sdc
expect_stop "query matching nothing" FLW-0910 { edb_check_sdc }

# A RAM moved onto its neighbour
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
lassign $rams first second
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
expect_stop "overlapping RAMs" FLW-0916 { edb_check_macros }

# A standard cell cut off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        set cut [$inst getName]
        break
      }
    }
    if {[info exists cut]} break
  }
}
expect_stop "supply pin of $cut cut" FLW-0917 { edb_check_supply 0 }

if {$passed != 4} {
  puts "Flow checks: $passed of 4 bad inputs stopped"
  exit 1
}
puts "Flow checks: all 4 bad inputs stopped"
