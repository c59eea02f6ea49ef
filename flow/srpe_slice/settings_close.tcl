# REPAIR
# Inputs held at no minimum delay in shift mode are repaired at that. The spine
# inputs keep the functional 20 ps there.
set close_hold_inputs {walk_rsp_* rst_n slice_id* mgmt_* cfg_enable scan_in*}
set close_removal_inputs {}
set close_removal_buffers 0
set close_removal_buffer BUFx2_ASAP7_75t_R
set close_estimates global_routing ;# for the nets that the repairs change
# Incremental global routing stopped on the delay cells' nets (GRT-0229), so
# the slice is routed globally again after legalization, as the top is.
set close_incremental_route 0
set close_slew_margin 10        ;# percent, on extracted wires
set close_hold_buffer_percent 5 ;# of the instances
set close_setup_margin 0        ;# ps
set close_hold_margin 10        ;# ps, as in the route stage
set close_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} ;# for hold endpoints that repair leaves

# CLOCK NETS
# Clock wires are mostly resistance, so their slews differ little between
# corners, and the sink limit at SS keeps sign-off's 60 ps at TT.
set clock_split_slew 135        ;# ps, buffer inputs
set clock_sink_slew 60          ;# ps, register and clock gate pins
set clock_split_buffer BUFx8_ASAP7_75t_L
set balance_gated_branches 0    ;# the tree meets its skew and port skew
set clock_driver_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
