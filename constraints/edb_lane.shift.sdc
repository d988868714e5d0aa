# Lane partition, scan shift

# Times are in ps and loads in fF.

# scan_clk on the core clock port
create_clock -name scan_clk -period 10000 [get_ports core_clk]
source constraints/edb_common.sdc

# The RAM has a typical view only, so it gets twice the common derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan_en high while shifting
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port gets half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]

# The top's registers drive the other north inputs in this mode too, on the same clock tree,
# and hold them for 60 ps after the clock as in the functional mode. core_rst is the exception:
# with test_mode at 1 it is the core_rst_n pin through the test-mode multiplexer of the top's
# reset synchronizer, not a register. Its budget still holds, because the tester holds the reset
# pins steady through shift, and the top's timing checks that path against the lane's own hold
# arc of core_rst.
set north_inputs [get_ports {bus_data[*] bus_start bus_end bus_bytes[*] lane_take lane_width[*] lane_index[*] rd_en core_rst inj_en inj_pos_a[*] inj_pos_b[*]}]
set_input_delay {*}$outside -min 60 $north_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
