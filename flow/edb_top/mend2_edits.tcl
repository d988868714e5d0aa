# Edits of the fourth ECO pass, on top-25-mend (make top-mend2, flow/edb_top/mend2.mk)
#
# Planned on top-25-mend's whole sign-off database and extraction, as the third pass's
# (flow/edb_top/mend_edits.tcl), one corner and mode a session. The swaps keep every wire
# (EDB_ECO_SWAP_IN_PLACE), so the sessions timed them on the routed wires as they stay; the new
# cells' nets are routed again. Figures are top-25-mend's, at SS in functional mode unless
# named.
set edb_mend_edits {}
# Setup into the credit registers from mac_credit (lanes 2, 5, 6 and 7: -3.3, -0.3, -2.4 and
# -1.5 ps), whose hold at FF in shift mode top-25-mend left at 3.3, 4.0, 8.7 and 6.9 ps: one hold
# cell of each input's chain to the faster threshold voltage (planned: setup +1.5 to +4.3 ps,
# hold at FF +2.0 to +7.3 ps).
lappend edb_mend_edits {swap input1058 HB1xp67_ASAP7_75t_SL}
lappend edb_mend_edits {swap eco_hold_end_27313196 HB1xp67_ASAP7_75t_SL}
lappend edb_mend_edits {swap eco_hold_end_1313395 HB1xp67_ASAP7_75t_SL}
lappend edb_mend_edits {swap eco_hold_end_43113354 HB1xp67_ASAP7_75t_SL}
# The cell bus into lane 7 at bus_data[966] (-30.4 ps against the lane's view): the third pass
# routed two of its trunk nets again as neighbours of swapped repeaters, 31 and 40 fF against 17
# and 32 fF before. Its landing register, inverter and trunk repeaters to the faster threshold
# voltage (planned: +30.9 ps and more); the same for the trunks of bits 367 and 469 into lane 7
# and 334 and 466 into lane 0, the latest after it (20.9 to 28.5 ps), so that flat timing, which
# read the broadcast 15 to 22 ps later than the lane's view on top-25-touch, keeps room.
lappend edb_mend_edits {swap {u_landing.bus_data[966]$_DFF_P_} SDFHx1_ASAP7_75t_SL}
lappend edb_mend_edits {swap _34241_ INVx1_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_966 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_966 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk5_bus_data_966 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_966 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_966 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk3_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_367 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_469 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_469 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_469 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_469 BUFx6f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_469 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk6_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_334 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk_root_bus_data_466 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk0_bus_data_466 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk1_bus_data_466 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk2_bus_data_466 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk4_bus_data_466 BUFx4f_ASAP7_75t_SL}
lappend edb_mend_edits {swap u_trunk7_bus_data_466 BUFx4f_ASAP7_75t_SL}
# Hold at SS at port 7's level[14] scan input (-12.2 ps), which the third pass's drive buffer
# made faster; hold at FF in shift mode at four active registers' inputs from the shadow
# registers (-1.3 to -0.2 ps) and at port 7's level[23] (+0.6 ps, -1.2 ps once level[14]'s
# cell is in).
lappend edb_mend_edits {hold {u_arbiter.g_port[7].u_bucket.level[14]$_SDFF_PP0_/SI} HB3xp67_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[235]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[44]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.calendar[356]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_active.keep_threshold[23]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}
lappend edb_mend_edits {hold {u_arbiter.g_port[7].u_bucket.level[23]$_SDFF_PP0_/D} BUFx2_ASAP7_75t_L}

# The cells around which every signal net is routed again, as in the third pass
set edb_mend_clear_around [list {u_landing.bus_data[511]$_DFF_P_}]
set edb_mend_clear_reach 1.5
