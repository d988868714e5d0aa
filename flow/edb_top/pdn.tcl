# Top supply grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid, rails on M1 and M2 and straps from M5 up to M9.
# The lanes block M1 to M6, so only M7 to M9 pass over them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

# Make M8 and M9 wide, since they carry no signals and the bumps stand 40 um apart.
# M8 stops at its maximum width of 2 um, and straps over 1 um wide need 1 um of spacing.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias apart, since the default arrays break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Find the lane masters
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set lane_masters [[$inst getMaster] getName] 1
  }
}

# Join each lane's M6 straps to the M7 straps that cross it. Keep the halo of this grid
# inside the rows' halo, so that the first rail above and below each lane still gets a via
# to an M5 strap.
set grid_halo [expr {$::env(EDB_RAM_HALO) / 2.0}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [dict keys $lane_masters] \
  -halo [lrepeat 4 $grid_halo]

# Add M7 straps over the lanes at half the core pitch, where M7 carries few signals
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
