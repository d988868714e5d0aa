# SLVT share of the cells

foreach name {TARGET_LANE_DB TARGET_TOP_DB TARGET_LANE_MASTER TARGET_SLVT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    puts "target_slvt no figure: FAIL"
    exit 2
  }
}
set limit $::env(TARGET_SLVT_PCT)

# Count the cells of each level. Fill, decap and tap cells have no function and are left out.
set misses 0
set lane_copies 0
foreach level {lane top} {
  set path $::env(TARGET_[string toupper $level]_DB)
  if {![file exists $path]} {
    puts "ERROR: missing $path"
    puts "target_slvt no figure: FAIL"
    exit 2
  }
  puts "Reading $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set total 0
  set slvt 0
  set flavours {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $::env(TARGET_LANE_MASTER)} { incr lane_copies }
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[string match *FILLER* $name] || [string match *DECAP* $name] || [string match TAPCELL* $name]} continue
    incr total
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr flavours $flavour
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  if {$total == 0} {
    puts "ERROR: no cells in $path"
    puts "target_slvt no figure: FAIL"
    exit 2
  }
  odb::dbDatabase_destroy $database
  set share [expr {100.0 * $slvt / $total}]
  dict set counts $level [list $slvt $total]
  set state [expr {$share <= $limit ? "ok" : "over"}]
  if {$share > $limit} { incr misses }
  puts [format "  %-4s %6d of %6d cells SLVT, %5.1f%%  %s  (by flavour: %s)" $level $slvt $total $share $state $flavours]
}

# Weigh the lane by its copies in the top
lassign [dict get $counts lane] lane_slvt lane_total
lassign [dict get $counts top] top_slvt top_total
set block_share [expr {100.0 * ($lane_copies * $lane_slvt + $top_slvt) / ($lane_copies * $lane_total + $top_total)}]
puts [format "  block, with %d lanes: %.1f%%" $lane_copies $block_share]

set worst [expr {max(100.0 * $lane_slvt / $lane_total, 100.0 * $top_slvt / $top_total)}]
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "target_slvt %.1f%% at the worse level against at most %s%%: %s" $worst $limit $verdict]
exit [expr {$misses == 0 ? 0 : 1}]
