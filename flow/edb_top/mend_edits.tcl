# Edits of the third ECO pass on top-25-touch (make top-mend, flow/edb_top/mend.mk)
#
# Planned on top-25-touch's whole sign-off: its extraction at each corner, timed with the
# project's constraints in each mode, one corner a session, with the edits applied and the
# extracted wire capacitance of each split net kept as a load. The figures below are that
# sign-off's (SS, TT, FF; func and shift mode). Edit kinds: flow/edb_top/mend.tcl.
set edb_mend_edits {}
# Setup at SS: lane 0's credit counter (-19.6 ps, fed over 470 um from lane 0's credit
# register) gets its clock one buffer later; the paths that it launches have 394 ps of room,
# the hold at its data pin 49 ps at FF.
lappend edb_mend_edits {clock {u_arbiter.g_lane[0].u_credit.count[2]$_SDFF_PP0_/CLK} BUFx4_ASAP7_75t_L 1}
# Clock-pin slew at TT (limit 60 ps): u_arbiter.slot[0] (75.7 ps, 45 um from its leaf driver)
# and the two far registers of clkbuf_leaf_40_core_clk_regs (70.8 and 69.9 ps) each get a buffer
# of their own beside the pin. slot[0] is on lane 0's counter's leaf.
lappend edb_mend_edits {clock {u_arbiter.slot[0]$_SDFF_PP0_/CLK} BUFx4_ASAP7_75t_L 1}
lappend edb_mend_edits {clock {u_arbiter.g_lane[1].u_credit.filler_return$_DFF_P_/CLK} BUFx4_ASAP7_75t_L 1}
lappend edb_mend_edits {clock {u_ecc.uncorrectable_flag[1]$_DFF_P_/CLK} BUFx4_ASAP7_75t_L 1}
# Port registers' spread over both levels (make target-clock: 48.2 ps from the mean against
# 44.45 ps, lane 1's mac_word[78] the earliest): lane 1's clock pin one buffer later, behind the
# lane's clock buffer, so that lane 1's credit and read-enable registers on the same buffer's
# other branches keep their clock. Lane 1's outputs have 161 ps of setup at SS.
lappend edb_mend_edits {clock u_lane1/core_clk BUFx4_ASAP7_75t_L 1}
# Hold at scan inputs (setup there has 600 ps or more): SS -14.0 ps at
# u_arbiter.g_port[0].u_bucket.level[4], -3.3 ps at port 1's level[9]; FF -5.7 to -0.1 ps at
# five occupancy and active-register scan inputs; and scan inputs under 3 ps at any corner. Two
# such cells near the landing register, at u_landing.bus_take[1] (+3.2 ps) and port 0's
# level[10] (+1.3 ps), were left out after the pass's first tries stopped in detailed routing
# with DRT-1231 on the scan enable pin of u_landing.bus_data[511], 4 to 8 um from them.
lappend edb_mend_edits {hold {u_arbiter.g_port[0].u_bucket.level[4]$_SDFF_PP0_/SI} HB4xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[1].u_bucket.level[9]$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[3].u_count.readable$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[5].u_count.stage_base[0]$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[5].u_count.readable_count[2]$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.burst[23]$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[5].u_count.stage_added[3]$_SDFF_PP0_/SI} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[5].u_bucket.level[6]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[7].u_bucket.level[0]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.keep_threshold[20]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.charge[135]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[439]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_lane[7].u_credit.count[2]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.ready_taken[45]$_SDFF_PP0_/SI} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_lane[1].u_credit.filler_return$_DFF_P_/SI} HB1xp67_ASAP7_75t_L}
# Hold at data pins where setup at SS has room: the cell bus inputs into the occupancy counters
# in shift mode at SS (-11.8 to -0.2 ps), lane 3's readable_count[7] at FF (-10.5 ps), the
# active registers' inputs from the shadow registers in shift mode at FF (-1.5 to -0.1 ps),
# and data pins under 3 ps at FF in functional mode. Lane 1's stage_added[0] (-1.3 ps at SS in
# shift mode) has 18.8 ps of setup, under the smallest cell's step, and keeps no cell.
lappend edb_mend_edits {hold {u_occupancy.g_lane[2].u_count.stage_added[3]$_SDFF_PP0_/D} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[5].u_count.stage_added[0]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.words_taken[5]$_SDFF_PP0_/D} HB2xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[1].u_count.stage_added[3]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.words_taken[7]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[4].u_count.stage_added[0]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[0].u_count.stage_added[2]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[3].u_count.readable_count[7]$_SDFF_PP0_/D} HB3xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.inject_mask[4]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.inject_mask[7]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.port_lanes[45]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[6].u_bucket.level[8]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[7].u_bucket.level[23]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.rate[76]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_lane[1].u_credit.filler_return$_DFF_P_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.g_lane[6].u_count.stage_added[3]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_occupancy.words_taken[4]$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[413]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.read_threshold[11]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.keep_threshold[126]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[407]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[118]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.read_threshold[27]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[391]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[260]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.read_threshold[62]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[33]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
# Setup at SS: the hold cell ahead of lane 5's stage_added[3] (-6.5 ps; hold 24.5 ps at FF) to
# the faster threshold voltage (same outline).
lappend edb_mend_edits {swap eco_hold_end_1113393 HB4xp67_ASAP7_75t_SL}
# Setup at SS into u_arbiter.rd_en[1] (+1.0 ps), whose clock comes from a branch of lane 1's clock
# buffer and may come earlier once the lane's clock pin is a buffer's input: its clock one buffer
# later (it launches into lane 1's rd_en pin, which the lane's later clock gives the same room).
lappend edb_mend_edits {clock {u_arbiter.rd_en[1]$_SDFF_PP0_/CLK} BUFx4_ASAP7_75t_L 1}
# Slew at SS: u_active.burst[95]'s output drives port 7's level[14] scan input over a long net
# (322.2 ps against 320 ps); a buffer beside the register drives that net. Swapping the
# register itself would route its clock and scan enable nets again.
lappend edb_mend_edits {drive {u_active.burst[95]$_SDFF_PP0_/QN} BUFx4_ASAP7_75t_L}
# Flat timing at SS: the cell bus into lanes 0 and 7 missed by 2.2 and 5.0 ps through the
# lanes' netlists (bits 373 and 811), and bits 336, 337, 360, 962 and 365 had under 6 ps; their
# trunk repeaters go to the faster threshold voltage (same outline).
lappend edb_mend_edits {swap u_trunk3_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_336 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_337 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_360 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_360 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_360 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_360 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_365 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_373 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_811 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_962 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_360 BUFx6f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_373 BUFx6f_ASAP7_75t_SL}

# The cells around which every signal net is routed again (edb_mend_clear_around in
# flow/edb_top/mend.tcl), and the reach in um
set edb_mend_clear_around [list {u_landing.bus_data[511]$_DFF_P_}]
set edb_mend_clear_reach 1.5
