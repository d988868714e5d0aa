# Database figures for the run table

# Usage: openroad -no_init -exit scripts/db_figures.tcl with EDB_ODB set
read_db $::env(EDB_ODB)
set block [ord::get_db_block]

# Count cells by kind
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match "CORE*" $type] && ![string match "*FILLER*" [$master getName]] && ![string match "*DECAP*" [$master getName]] && ![string match "TAPCELL*" [$master getName]]} {
    incr cells
    set area [expr {$area + $size}]
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]
puts [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "core_um %.3f x %.3f" $core_w $core_h]
puts [format "cells %d" $cells]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "cell_area_um2 %.1f" $area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / ($core_w * $core_h)}]]
