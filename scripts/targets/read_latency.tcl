# Read latency on every lane, from the testbench's logs

proc stop {message} {
  puts "ERROR: $message"
  puts "target_latency no figure: FAIL"
  exit 2
}

foreach name {TARGET_BENCH_LOGS TARGET_LANES TARGET_LATENCY_CYCLES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set logs [lsort [glob -nocomplain {*}$::env(TARGET_BENCH_LOGS)]]
if {[llength $logs] == 0} { stop "no log matches $::env(TARGET_BENCH_LOGS)" }

# Collect each run's latency per lane
set seen {}
set values {}
foreach path $logs {
  set handle [open $path]
  set found 0
  set row {}
  foreach line [split [read $handle] \n] {
    if {![string match "*read latency lane*" $line]} continue
    if {[regexp {read latency lane (\d+): (-?\d+) cycles} $line -> lane cycles]} {
      dict lappend seen $lane $cycles
      dict set values $cycles 1
      lappend row "$lane:$cycles"
    } elseif {[regexp {read latency lane (\d+): none} $line -> lane]} {
      lappend row "$lane:-"
    } else {
      close $handle
      stop "unparsed line in $path: $line"
    }
    incr found
  }
  close $handle
  if {$found != $::env(TARGET_LANES)} { stop "$path gives $found lanes, not $::env(TARGET_LANES)" }
  puts [format "  %-60s %s" [file tail $path] [join $row " "]]
}

# Every lane must be read somewhere, and every read must take the same number of cycles
set misses 0
for {set lane 0} {$lane < $::env(TARGET_LANES)} {incr lane} {
  if {![dict exists $seen $lane]} {
    puts "Lane $lane is never read"
    incr misses
  }
}
set latencies [lsort -integer [dict keys $values]]
if {[llength $latencies] == 0} { stop "no lane was read" }
if {[llength $latencies] > 1} {
  puts "Latencies differ: [join $latencies {, }] cycles"
  incr misses
}
set longest [lindex $latencies end]
if {[lindex $latencies 0] < 1 || $longest > $::env(TARGET_LATENCY_CYCLES)} {
  puts "Latency outside 1 to $::env(TARGET_LATENCY_CYCLES) cycles"
  incr misses
}

set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "target_latency %s cycles on %d lanes in %d runs against at most %s, equal on all lanes: %s" \
  [join $latencies /] [dict size $seen] [llength $logs] $::env(TARGET_LATENCY_CYCLES) $verdict]
exit [expr {$misses == 0 ? 0 : 1}]
