# Lane partition, functional mode

# Times are in ps and loads in fF.

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
source constraints/edb_common.sdc

# The RAM has a typical view only, so it gets twice the common derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan_en low in functional mode
# The flow sets EDB_SCAN_FREE and leaves scan_en free, so that shift paths get hold repair too.
if {![info exists ::env(EDB_SCAN_FREE)] || !$::env(EDB_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Broadcast bus and lane controls, north edge
# The top launches every north input from a register and pads its own hold to keep these pins
# stable for 60 ps after the clock, so the lane does not pad a thousand inputs for hold.
set north_inputs [get_ports {bus_data[*] bus_start bus_end bus_bytes[*] lane_take lane_width[*] lane_index[*] rd_en core_rst}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 60 $north_inputs

# Error injection, north edge
set inject_inputs [get_ports {inj_en inj_pos_a[*] inj_pos_b[*]}]
set_input_delay {*}$outside -max 600 $inject_inputs
set_input_delay {*}$outside -min 60 $inject_inputs

# Status outputs, north edge
# The lane keeps 600 ps of the cycle for the top, as on its inputs.
set status_outputs [get_ports {ecc_corrected ecc_uncorrectable rd_filler}]
set_output_delay {*}$outside -max 600 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# MAC word, south edge
set_output_delay {*}$outside -max 700 [get_ports {mac_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mac_word[*]}]

# Scan ports, north edge
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Give scan_en the shift budget while the flow leaves it free
# scan_en only changes at the 10 ns shift clock, so against core_clk it gets an input delay of
# 889 - 5000 ps, which leaves it the shift mode's 5 ns. Sign-off holds it by case analysis.
if {[info exists ::env(EDB_SCAN_FREE)] && $::env(EDB_SCAN_FREE)} {
  set_input_delay {*}$outside -max [expr {889 - 5000}] [get_ports scan_en]
}
