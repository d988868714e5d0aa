# Hold repair at the endpoints

# Each endpoint whose hold slack lies under the margin gets delay cells of its own, placed at its
# pin, so that no other endpoint's path is slowed. In the ECO on top-22 (run top-22-eco2), the
# resizer's hold repair put its delay cells at drivers with many loads, such as an HB4xp67 after
# the core reset's synchroniser ahead of 78 register inputs. The session timed the nets that it
# had split without their wires, and once routed, 112 of the 113 endpoints that missed setup ran
# through such cells (worst -95.8 ps). At an endpoint's own pin the net ahead keeps its shape,
# one load pin for another at the same place, and the new net is a few um long, so what the
# session times is what routing gives, to a few ps.
#
# The cells are tried from the fastest up. A cell is kept if the endpoint's setup slack stays at
# `keep` ps or more; the slowest cell so kept is taken, or the first that brings hold to the
# margin. Where the slowest cell leaves hold short, a second cell goes ahead of the first, up to
# `most` cells. An endpoint whose setup allows no cell is left as it stands, and counted, for the
# master swaps that follow (flow/edb_top/trim.tcl). Slack figures use edb_trim_slack from
# trim.tcl, which the caller sources first.
# With `from`, only the endpoints of paths from those pins are taken.
proc edb_hold_endpoints {prefix margin keep cells {most 2} {from {}}} {
  set ends {}
  set only {}
  if {[llength $from]} {
    set only [list -from $from]
  }
  foreach end [sta::find_timing_paths {*}$only -path_delay min -slack_max [expr {$margin * 1e-12}] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $end endpoint]
  }
  puts "Hold: [llength $ends] endpoints under $margin ps"
  set index 0
  set passed 0
  set short 0
  set blocked 0
  set ports 0
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      incr ports
      continue
    }
    set name [get_full_name $pin]
    set before [edb_trim_slack $pin min]
    if {$before >= $margin} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set load [get_pins $name]
    set added {}
    for {set n 0} {$n < $most} {incr n} {
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load -location $location \
        -buffer_name "${prefix}_hold_end_$index" -net_name "${prefix}_hold_end_net_$index"
      incr index
      # The new cell is the driver of the load pin's net; the resizer may add a suffix to its name
      set cell ""
      foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [[$iterm getInst] getName]
        }
      }
      if {![string match "${prefix}_hold_end_*" $cell]} {
        error "Hold: no new cell drives [get_full_name $load] ($cell)"
      }
      set inst [get_cells $cell]
      set chosen ""
      foreach master $cells {
        replace_cell $inst $master
        if {[edb_trim_slack $pin max] < $keep} break
        set chosen $master
        if {[edb_trim_slack $pin min] >= $margin} break
      }
      if {$chosen eq ""} {
        # Not even the fastest cell leaves setup at `keep`: take this one out again
        if {[llength [get_cells $cell]] != 1} {
          error "Hold: $cell is not a single instance"
        }
        remove_buffers $cell
        break
      }
      replace_cell $inst $chosen
      lappend added $chosen
      if {[edb_trim_slack $pin min] >= $margin} break
      set load [get_pins $cell/A]
    }
    set after [edb_trim_slack $pin min]
    if {$after >= $margin} {
      incr passed
    } elseif {[llength $added]} {
      incr short
    } else {
      incr blocked
    }
    puts [format "Hold: %s %.1f to %.1f ps, setup %.1f ps, cells %s" $name $before $after \
      [edb_trim_slack $pin max] [expr {[llength $added] ? [join $added +] : "none"}]]
  }
  puts "Hold: $passed endpoints to the margin, $short short of it, $blocked with no room in setup,\
    $ports output ports left; [expr {$index}] cells tried"
  return $passed
}
