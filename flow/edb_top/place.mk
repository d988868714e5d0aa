# Top placement settings

# The top's logic gathers over lanes 3 and 4, where the trunk also passes. At 0.45 (run top-13)
# its global routes overflowed there by 7,406 tracks after one round.
export PLACE_DENSITY = 0.35

# Width and share of the rows that the arbiter and cell_ready flops take under the cell bus
# controls. Packed into 40 um (run top-13) they filled 90% of 14 rows; spread over 160 um
# (run top-16) they drew the arbiter's wiring across the landing register and the first round
# of global routing left 11,067 tracks of overflow against 1,681 with 40 um at half fill (top-14).
export EDB_CENTRE_SPAN = 40
export EDB_CENTRE_FILL = 0.5

# The north strip is laid out by script ahead of the first placement, so that the scan chains
# are stitched along it: the landing register in bit order under the cell bus pins, a band free
# of cells above each lane's north edge, and a repeater for every broadcast bit above each lane.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(EDB_TOP_DIR)/strip.tcl
export EDB_LANDING_FLOPS = u_landing.*
export EDB_LANDING_FIRST_ROW = 3
export EDB_LANDING_ROWS = 18
export EDB_LANE_BAND = 2.16
export EDB_TRUNK_PINS = bus_* inj_pos_*
export EDB_REPEATER_CELL = BUFx4f_ASAP7_75t_L
# Height of the rows that the trunk may take above the band; 75 um gives it every row up to
# the landing register. Squeezed into the lowest 34 um (run top-17) it overflowed there as
# well, and the first round of global routing left 2,947 tracks against top-14's 1,681.
export EDB_TRUNK_HEIGHT = 75
