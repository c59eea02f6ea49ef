# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk apb_pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the pins, as scan needs.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {host_* iu_* walk_*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# FUNCTIONAL PORTS
# Functional ports are held at mid period, like the tester drives them.

# TRANSPORT PORTS
set tp_inputs [get_ports {tp*_req_valid tp*_req_data[*] tp*_res_ready}]
set_input_delay {*}$core -max 5000 $tp_inputs
set_input_delay {*}$core -min 0 $tp_inputs
set tp_outputs [get_ports {tp*_req_ready tp*_res_valid tp*_res_data[*]}]
set_output_delay {*}$core -max 5000 $tp_outputs
set_output_delay {*}$core -min 0 $tp_outputs

# HOST, SRP AND WALK PORTS
set far_inputs [get_ports {host_req_valid host_req_data[*] host_req_last host_cpl_ready
  iu_cmd_ready iu_rsp_valid iu_rsp_data[*] iu_rsp_last
  walk_req_credit walk_rsp_valid walk_rsp_data[*] walk_rsp_tag[*] walk_rsp_error}]
set_input_delay {*}$core -max 5000 $far_inputs
set_input_delay {*}$core -min 0 $far_inputs
set far_outputs [get_ports {host_req_ready host_cpl_valid host_cpl_data[*]
  iu_cmd_valid iu_cmd_data[*] iu_cmd_last iu_rsp_ready walk_req_valid walk_req_data[*]}]
set_output_delay {*}$core -max 5000 $far_outputs
set_output_delay {*}$core -min 0 $far_outputs

# APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# The tester drives and samples each chain at mid period of its own clock:
# chains 0 to 15 hold core flops and chain 16 the APB flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# RESETS
# Test mode hands both resets to the pins, which the tester drives at mid period.
set_input_delay {*}$core -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb -max 5000 [get_ports apb_presetn]
set_input_delay {*}$apb -min 0 [get_ports apb_presetn]

# CLOCK CROSSINGS
# A command and its staging registers are held stable from before the toggle
# until the acknowledge returns, and read data, status and the reset flags are
# held the same way or pass through two synchronizer flops. One core period
# bounds the skew between the bits of each crossing, so every bit settles
# before the synchronized toggle uses it. Hold has no meaning between
# asynchronous clocks.
set_max_delay -ignore_clock_latency 941 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
