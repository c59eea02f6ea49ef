# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST CONTROLS
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the pins, as scan needs.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SCAN PORTS
# The tester drives and samples the chains at mid period.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# SPINE PORTS
# The top drives these pins from its own core_clk registers in both modes, so
# they keep the functional minimum delay. At no minimum delay the request bus
# left no window between its setup budget and hold at the input buffer
# entries (S26: -33.2 ps of hold at FF with +15.1 ps of setup at SS).
set spine_inputs [get_ports {req_valid req_data[*] res_credit walk_req_credit}]
set_input_delay {*}$core -max 5000 $spine_inputs
set_input_delay {*}$core -min 20 $spine_inputs

set spine_outputs [get_ports {req_credit res_valid res_data[*] res_epoch
  walk_req_valid walk_req_data[*] mgmt_ack mgmt_ready stat_pulse[*]}]
set_output_delay {*}$core -max 5000 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# COLUMN PORTS
set column_inputs [get_ports {rst_n slice_id[*] walk_rsp_valid walk_rsp_tag[*] walk_rsp_error
  walk_rsp_data[*] mgmt_valid mgmt_op[*] mgmt_key[*] mgmt_desc[*] cfg_enable}]
set_input_delay {*}$core -max 5000 $column_inputs
set_input_delay {*}$core -min 0 $column_inputs
