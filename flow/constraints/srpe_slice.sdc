# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST CONTROLS
# Functional mode holds scan shift off and the test bypasses open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SPINE PORTS
# Requests, results, credits, walk requests, counters and the acknowledge run
# between the slice and a top register at the spine's west end. The longest
# hop, measured at SS with 5% derate on placed cells: clock to output 96 ps,
# 340 um of repeated M4 212 ps and the column's 4:1 select 65 ps reach the
# slice pin at 389 ps. The input budget of 500 ps adds 111 ps for routing
# detours, the scan flop's slower clock to output and skew between the two
# trees, and leaves the slice 413 ps from pin to register. The return hop takes
# 225 ps of wire and a 47 ps write select at the receive buffer, so 350 ps is
# budgeted outside and the slice has 563 ps from its output register to the pin.
set spine_inputs [get_ports {req_valid req_data[*] res_credit walk_req_credit}]
set_input_delay {*}$core -max 500 $spine_inputs
set_input_delay {*}$core -min 20 $spine_inputs

set spine_outputs [get_ports {req_credit res_valid res_data[*] res_epoch
  walk_req_valid walk_req_data[*] mgmt_ack mgmt_ready stat_pulse[*]}]
set_output_delay {*}$core -max 350 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# COLUMN PORTS
# The reset, walk returns, commands and enables leave a register stage in the
# spine beside the slice's own column, at most 100 um of wire from the pin,
# and the slice number is tied there. Clock to output 96 ps and 100 um of wire
# with one repeater, about 80 ps, reach the pin at 176 ps, so 300 ps is
# budgeted.
set column_inputs [get_ports {rst_n slice_id[*] walk_rsp_valid walk_rsp_tag[*] walk_rsp_error
  walk_rsp_data[*] mgmt_valid mgmt_op[*] mgmt_key[*] mgmt_desc[*] cfg_enable}]
set_input_delay {*}$core -max 300 $column_inputs
set_input_delay {*}$core -min 20 $column_inputs

# SCAN PORTS
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
