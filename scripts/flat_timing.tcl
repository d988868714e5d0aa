# Flat timing of the top and its lanes

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
puts "flat: $corner $mode into $out"

set start [clock seconds]
proc progress {message} {
  puts "flat: $message ([expr {[clock seconds] - $::start}] s)"
}

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_LANE_REPORT} {
  if {![file isfile $::env($name)]} {
    fail "missing input $name = $::env($name)"
  }
}
set top_spef $::env(FLAT_TOP_SPEF)
set estimate 0
if {![file isfile $top_spef]} {
  puts "flat: no top SPEF ([expr {$top_spef eq "" ? "none given" : $top_spef}])"
  if {$::env(FLAT_ALLOW_ESTIMATE) ne "1"} {
    fail "no top SPEF, and FLAT_ALLOW_ESTIMATE is not 1"
  }
  puts "flat: development run, the top's nets have no parasitics and the lanes' port nets only their own part"
  set estimate 1
}

# Mark every line of a development run
proc write_report {name text} {
  global out estimate
  set file [open $out/$name w]
  foreach line [split [string trimright $text \n] \n] {
    if {$estimate} {
      set line "DEV | $line"
    }
    puts $file $line
  }
  close $file
}

# Fail on warnings and errors logged while a step ran
proc logged {name script} {
  global out
  sta::log_begin $out/$name.log
  set failed [catch {uplevel 1 $script} message]
  sta::log_end
  if {$failed} {
    fail "$name: $message"
  }
  set file [open $out/$name.log]
  set text [read $file]
  close $file
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  set unknown [regexp -all -line {^Warning.* not found} $text]
  if {$warnings} {
    fail "$name: $warnings warnings or errors, $unknown names not found, see $out/$name.log"
  }
}

# Return what a report prints
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail $message
  }
  return $text
}

sta::set_thread_count $::env(FLAT_THREADS)

# Read the corner's Liberty
# The RAM has a typical view only, which serves both corners.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
# The kit holds two releases of the fast SIMPLE library, and the platform's own is named here.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set liberty $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file isfile $liberty]} {
      fail "missing library $liberty"
    }

    # Drop the enable condition from the clock gate's arcs in a copy of the flop library
    # With scan_en held at 1 in shift mode, OpenSTA otherwise passes no rising edge through the
    # gate and leaves every register behind it untimed.
    if {$group eq "SEQ"} {
      set file [open $liberty]
      set text [read $file]
      close $file
      set edits [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text "" text]
      if {!$edits} {
        fail "found no clock gate condition to drop in $liberty"
      }
      file mkdir $out/liberty
      set liberty $out/liberty/[file tail $liberty]
      set file [open $liberty w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $liberty
  }
}
read_liberty $library/fakeregfile_128x64.lib

# Link both levels
logged link {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_LANE_NETLIST)
  link_design -no_black_boxes edb_top
}
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "edb_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  fail "expected eight edb_lane instances, found [llength $lanes]"
}
progress "linked [llength [get_cells -hierarchical *]] instances, lanes [join $lanes { }]"

# Check that each SPEF is of the expected design
proc spef_design {path} {
  set file [open $path]
  set design ""
  while {[gets $file line] >= 0 && ![regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {}
  close $file
  return $design
}
if {!$estimate && [spef_design $top_spef] ne "edb_top"} {
  fail "$top_spef is of design '[spef_design $top_spef]', not edb_top"
}
set lane_spef $::env(FLAT_LANE_SPEF)
if {[spef_design $lane_spef] ne "edb_lane"} {
  fail "$lane_spef is of design '[spef_design $lane_spef]', not edb_lane"
}

# Read the parasitics, the top's first and the lane's once for each instance
# Each lane SPEF joins its port nets to the top's nets. A top SPEF read after the lanes would
# replace those joined networks with the top's part alone.
logged parasitics {
  if {!$estimate} {
    progress "reading $top_spef"
    read_spef $top_spef
  }
  foreach lane $lanes {
    progress "reading $lane_spef for $lane"
    read_spef -path $lane $lane_spef
  }
}

# Classify the drivers without parasitics
# A driver whose net has no load and a tie cell's output are not timed, so they need no
# parasitics. A development run also lets the top's own nets go without.
proc in_lane {name} {
  regexp {^u_lane[0-9]+/} $name
}
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set found 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $iterator finish
  return $found
}
proc is_tie {name} {
  if {[get_ports -quiet $name] ne ""} {
    return 0
  }
  string match TIE* [get_property [get_cells -of_objects [get_pins $name]] ref_name]
}
set annotation [capture report_parasitic_annotation -report_unannotated]
set section ""
set whole {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "whole"} {
    lappend whole $driver
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
    dict set partial $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    dict lappend partial $driver $load
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line '$line'"
  }
}
set counts [dict create unloaded 0 tie 0 top 0 partial_top 0 missing 0]
set missing {}
foreach driver $whole {
  if {$estimate && ![in_lane $driver]} {
    dict incr counts top
  } elseif {![has_loads $driver]} {
    dict incr counts unloaded
  } elseif {[is_tie $driver]} {
    dict incr counts tie
  } else {
    dict incr counts missing
    lappend missing $driver
  }
}

# Allow a partly annotated net only in a development run, and only where the part without
# parasitics lies in the top
dict for {driver loads} $partial {
  set inner [lsearch -all -inline -regexp $loads {^u_lane[0-9]+/}]
  if {$estimate && (![in_lane $driver] || ![llength $inner])} {
    dict incr counts partial_top
  } else {
    dict incr counts missing
    lappend missing "$driver (partly, to [lindex [concat $inner $loads] 0])"
  }
}
write_report annotation.rpt "Parasitic annotation, $corner $mode

drivers with no load, not timed         [dict get $counts unloaded]
tie cell outputs, constant              [dict get $counts tie]
top drivers, no top SPEF                [dict get $counts top]
partly annotated, the rest in the top   [dict get $counts partial_top]
without parasitics, not allowed         [dict get $counts missing]

[join [lmap driver $missing { string cat "missing " $driver }] \n]

$annotation"
progress "annotation [join [lmap {key value} $counts { string cat $key " " $value }] {, }]"
if {[llength $missing]} {
  fail "[llength $missing] drivers lack parasitics, first [lindex $missing 0], see $out/annotation.rpt"
}

# Read the top's constraints
# They source the shared include by a path from the repository root, and measure the mean
# clock arrival only once the tree is marked as built, which also propagates the clocks.
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
logged constraints {
  read_sdc constraints/edb_top.$mode.sdc
}
progress "constraints read"

# Leave out the warning on core_clk and ring_clk, which have no common period
# The constraints bound every crossing between them with set_max_delay.
suppress_msg 1010

# Derate the typical-only RAM view twice, as the lane's own constraints do
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Report the clocks
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
set clock_text "Clock arrival, $corner $mode\n"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  append clock_text "\n$name: mean arrival over every register, as the constraints use it: [format %.1f [mean_clock_arrival $name]] ps\n"
  foreach {key pin} [array get ::clock_arrival::chosen $name,*] {
    append clock_text "$name: budgets count from [sta::get_full_name $pin]\n"
  }
}

# Split the mean between the top's and the lanes' registers
# The top's own sign-off counts only its registers, and the lanes' registers and RAMs
# shift the flat mean, so both parts are given.
set sums {}
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    continue
  }
  set level [expr {[in_lane [get_full_name $pin]] ? "lanes" : "top"}]
  dict lappend sums $level [$path arrival]
}
dict for {level arrivals} $sums {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  append clock_text "late rising arrival at the clock pins of the $level: [llength $arrivals] pins, mean [ps $mean] ps\n"
}
append clock_text "\n[capture report_clock_skew -setup -digits 1]"
append clock_text "\n[capture report_clock_skew -hold -digits 1]"
write_report clocks.rpt $clock_text

# Check for untimed registers and unconstrained endpoints
set setup_check [capture check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
write_report check_setup.rpt "Constraint check, $corner $mode\n\n$setup_check"
if {[regexp {Warning: (.*)} $setup_check -> warning]} {
  fail "constraint check: $warning, see $out/check_setup.rpt"
}
progress "clocks reported"

# Collect the totals
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set endpoints [sta::endpoint_count]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Report the worst paths
# The endpoint lists come first, so that the full format set last also serves the single
# paths reported below.
write_report setup_ends.rpt [capture report_checks -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -format end -digits 1]
write_report hold_ends.rpt [capture report_checks -path_delay min -group_path_count 200 \
  -endpoint_path_count 1 -format end -digits 1]
set path_format {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
write_report setup.rpt [capture report_checks -path_delay max -group_path_count 10 {*}$path_format]
write_report hold.rpt [capture report_checks -path_delay min -group_path_count 10 {*}$path_format]
progress "worst paths reported"

# Find the worst path of a query, as {slack arrival startpoint endpoint report}
proc worst {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [$end slack] [$end data_arrival_time] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [capture sta::report_path_ends [list $end]]
}
proc slack_text {found} {
  if {![llength $found]} {
    return "none"
  }
  ps [lindex $found 0]
}
proc path_text {found} {
  if {![llength $found]} {
    return "No path.\n"
  }
  lindex $found 4
}
set sides {max setup min hold}

# Group the registers and RAMs by lane
set lane_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    dict lappend lane_registers $lane $cell
  }
}
proc lane_cells {lane pattern} {
  set found [get_cells -quiet $lane/$pattern]
  if {![llength $found]} {
    fail "$lane/$pattern matches no instance"
  }
  return $found
}
proc lane_pins {lane pattern} {
  set found [get_pins -quiet $lane/$pattern]
  if {![llength $found]} {
    fail "$lane/$pattern matches no pin"
  }
  return $found
}

# Time one read stage of one lane
proc read_stage {lane label args} {
  upvar table table text text
  set setup [worst max {*}$args]
  set hold [worst min {*}$args]
  if {![llength $setup] && ![llength $hold]} {
    fail "$lane read stage $label times no path"
  }
  append table [format "%-6s %12s %12s  %s -> %s\n" $label [slack_text $setup] [slack_text $hold] \
    [lindex $setup 2] [lindex $setup 3]]
  append text "\n$label, setup\n" [path_text $setup] "\n$label, hold\n" [path_text $hold]
}

# Report the read path from the arbiter to the MAC pins, one file per lane
# Each stage is the worst path into the registers or pins of that cycle.
if {$mode eq "func"} {
  set read_summary ""
  foreach lane $lanes {
    set index [string range $lane 6 end]
    set enable [get_cells -quiet "u_arbiter.rd_en\\\[$index\\\]*"]
    if {[llength $enable] != 1} {
      fail "expected one read enable register for $lane, found [llength $enable]"
    }
    set mac_names {}
    for {set bit 0} {$bit < 136} {incr bit} {
      lappend mac_names "mac_word\[[expr {136 * $index + $bit}]\]"
    }
    set table ""
    set text ""
    read_stage $lane t+1 -from $enable -through [get_pins $lane/rd_en]
    read_stage $lane t+2 -to [lane_cells $lane {u_fifo.read_address* u_fifo.read_enable*}]
    read_stage $lane t+3 -to [lane_pins $lane {u_fifo.g_ram*.u_ram.u_macro/raddr_in* u_fifo.g_ram*.u_ram.u_macro/ren_in}]
    read_stage $lane t+4 -to [lane_cells $lane u_fifo.read_entry*]
    read_stage $lane t+5 -to [lane_cells $lane u_output.*]
    read_stage $lane t+6 -from [lane_cells $lane u_output.*] -to [get_ports $mac_names]
    write_report read_$lane.rpt "Read path of $lane, from u_arbiter.rd_en\[$index\] to mac_word\[[expr {136 * $index + 135}]:[expr {136 * $index}]\], $corner $mode
Each stage is the worst path into the registers or pins that capture in that cycle, counted from the read decision in cycle t.

cycle  setup (ps)   hold (ps)    worst setup path
$table$text"
    append read_summary "$lane\n$table"
    progress "read path of $lane reported"
  }
  write_report read_summary.rpt "Read path by lane, $corner $mode\n\ncycle  setup (ps)   hold (ps)    worst setup path\n$read_summary"
}

# Report the broadcast of the cell bus to each lane
if {$mode eq "func"} {
  set groups {
    data {bus_data[*]}
    take {lane_take}
    controls {bus_start bus_end bus_bytes[*] lane_width[*] lane_index[*]}
  }
  set table ""
  set latest_lane ""
  set latest 0
  foreach lane $lanes {
    foreach {group patterns} $groups {
      set pins [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]]
      foreach {side check} $sides {
        set paths($lane,$group,$check) [worst $side -through $pins]
      }
      set setup $paths($lane,$group,setup)
      append table [format "%-8s %-9s %12s %12s %12s  %s -> %s\n" $lane $group [slack_text $setup] \
        [slack_text $paths($lane,$group,hold)] [ps [lindex $setup 1]] [lindex $setup 2] [lindex $setup 3]]
      if {$group eq "data" && [lindex $setup 1] > $latest} {
        set latest [lindex $setup 1]
        set latest_lane $lane
      }
    }
  }

  # Report the pins to the landing register once, and the lanes at both ends and the latest
  set bus_ports [get_ports {cell_data[*] cell_valid cell_port[*] cell_start cell_end cell_bytes[*]}]
  set text ""
  foreach {side check} $sides {
    append text "\nCell bus pins to the landing register, $check\n" [path_text [worst $side -from $bus_ports]]
  }
  foreach lane [lsort -unique [list [lindex $lanes 0] [lindex $lanes end] $latest_lane]] {
    foreach {group patterns} $groups {
      foreach {side check} $sides {
        append text "\n$lane, $group, $check\n" [path_text $paths($lane,$group,$check)]
      }
    }
  }
  write_report broadcast.rpt "Cell bus broadcast, $corner $mode
The lane whose bus data arrives latest is $latest_lane, and its paths are given with those of the lanes at both ends.
The arrival is that of the worst setup path at its endpoint in the lane.

lane     group     setup (ps)    hold (ps) arrival (ps)  worst setup path
$table$text"
  progress "broadcast reported, latest lane $latest_lane"
}

# Compare hold inside each lane with the lane's own sign-off
# The sign-off's worst hold endpoint for this mode and corner is timed again in every lane.
set file [open $::env(FLAT_LANE_REPORT)]
set lane_report [read $file]
close $file
set pattern "\"name\": \"hold/$mode/$corner\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\\S+) ns \[^\"\]*?, (\\S+) to (\\S+?)\[;\"\]"
if {![regexp $pattern $lane_report -> alone_slack alone_start alone_end]} {
  fail "$::env(FLAT_LANE_REPORT) gives no hold/$mode/$corner figure"
}
set alone_ps [format %.1f [expr {$alone_slack * 1000}]]
set table ""
set text ""
foreach lane $lanes {
  set registers [dict get $lane_registers $lane]
  set inside [worst min -from $registers -to $registers]
  set inputs [lmap pin [get_pins $lane/*] { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
  set from_top [worst min -through $inputs]
  set same [worst min -to [get_pins $lane/$alone_end]]
  set change [expr {[llength $same] ? [format %+.1f [expr {[ps [lindex $same 0]] - $alone_ps}]] : "none"}]
  append table [format "%-8s %12s %12s %12s %10s  %s -> %s\n" $lane [slack_text $inside] [slack_text $from_top] \
    [slack_text $same] $change [lindex $inside 2] [lindex $inside 3]]
  append text "\n$lane, worst hold inside the lane\n" [path_text $inside]
  progress "hold in $lane reported"
}
write_report lane_hold.rpt "Hold in the lanes, $corner $mode
The lane's own sign-off gives $alone_ps ps at $alone_end (from $alone_start).
The columns give the worst hold between two registers of the lane, the worst into the lane
from the top, and that endpoint timed flat in each lane with the change.

lane      inside (ps)  from top (ps) endpoint (ps)  change  worst path inside
$table$text"

# Write the summary row
set row [list $corner $mode [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $endpoints \
  $setup_failing $hold_failing [expr {$estimate ? "DEV" : "FINAL"}]]
set file [open $out/summary.tsv w]
puts $file [join $row \t]
close $file
puts "flat: [join $row { }]"
puts "flat: done"
exit 0
