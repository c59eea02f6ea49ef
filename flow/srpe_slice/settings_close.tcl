# REPAIR
# Every input is held at no minimum delay in shift mode, so hold repair takes
# them all at that.
set close_hold_inputs {req_* res_credit walk_* rst_n slice_id* mgmt_* cfg_enable scan_in*}
set close_removal_inputs {}
set close_removal_buffers 0
set close_removal_buffer BUFx2_ASAP7_75t_R
set close_estimates global_routing ;# for the nets that the repairs change
set close_incremental_route 1
set close_slew_margin 10        ;# percent, on extracted wires
set close_hold_buffer_percent 5 ;# of the instances
set close_setup_margin 0        ;# ps
set close_hold_margin 10        ;# ps, as in the route stage

# CLOCK NETS
# Clock wires are mostly resistance, so their slews differ little between
# corners, and the sink limit at SS keeps sign-off's 60 ps at TT.
set clock_split_slew 135        ;# ps, buffer inputs
set clock_sink_slew 60          ;# ps, register and clock gate pins
set clock_split_buffer BUFx8_ASAP7_75t_L
set balance_gated_branches 0    ;# the tree meets its skew and port skew
set clock_driver_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
