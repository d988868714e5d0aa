# Slow corner for clock arrivals

suppress_message STA 1212
suppress_message ORD 2056
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
    if {[llength $files] != 1} {
      puts "ERROR: expected one SS Liberty file for $group $flavour in $nldm, found [llength $files]"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}

# Read the database with its parasitics, or estimate them from placement
proc read_level {database spef} {
  if {![file exists $database]} {
    puts "ERROR: missing $database"
    return 0
  }
  puts "Reading $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"
  read_db $database
  if {$spef ne ""} {
    if {![file exists $spef]} {
      puts "ERROR: missing $spef"
      return 0
    }
    puts "Reading $spef"
    read_spef $spef
  } else {
    puts "No SPEF given, so wire parasitics are estimated from placement"
    source $::env(TARGET_PARASITICS)
    estimate_parasitics -placement
  }
  return 1
}

# Every cell with a function needs a timing view
proc check_views {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *FILLER* [$master getName]]
        || [string match *DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {[llength [get_lib_cells -quiet [$master getName]]] == 0} { dict set missing [$master getName] 1 }
  }
  if {[dict size $missing] > 0} {
    puts "ERROR: no timing view for [join [dict keys $missing] {, }]"
    return 0
  }
  return 1
}

# A clock port that drives many pins itself has no tree behind it
proc check_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [llength [$net getITerms]]
  puts "Clock port $port drives $sinks pins directly"
  if {$sinks > 16} {
    puts "ERROR: no clock tree behind $port"
    return 0
  }
  return 1
}

# RAMs and lanes are macros, not registers
proc is_block {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}
