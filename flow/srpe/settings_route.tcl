# CLOCK TREE
set clock_min_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_pin_buffer BUFx4_ASAP7_75t_SL
set clock_branch_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cell ICGx1_ASAP7_75t_SL
set clock_pin_delay 20          ;# ps, of one pin buffer at the slow corner
set clock_tap_lead 10           ;# ps, a block pin's tap is chosen this far ahead of need
set clock_branch_span 60        ;# um, most wire between two buffers of a block pin's branch
set sram_clock_depth 1         ;# buffer stages from the clock port
set clock_cluster_size 12
set clock_cluster_diameter 20   ;# um
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 50 ;# um
set clock_leaf_slew 40          ;# ps, register clock pins at SS
set clock_balance_window 15     ;# ps, a gate's registers from the mean at SS
set clock_balance_buffer_delay 30 ;# ps, first guess for one pin buffer at SS
set clock_balance_stage_delay 25 ;# ps, first guess for one tree stage at SS
set clock_balance_rounds 6
set hold_buffer_percent 30       ;# of the instances, most hold repair may add
set hold_margin 10              ;# ps, for flat timing and the ECO's hold uncertainty of 10 ps
set shift_hold_inputs {tp* host_* iu_* walk_*} ;# held at no minimum input delay in hold repair

# SCAN
set scan_reorder 1                ;# chains put in leaf order after the tree

# GLOBAL ROUTING
# Above M3 the top has no cell pins to reach, and the router already takes the
# straps out of each layer, so M4 to M7 keep nine tenths of their tracks.
# Every east-west wire of the spine runs on M2, M4 or M6, and across the
# request crossbar about 2,600 nets cross each vertical line against about
# 3,000 tracks. With half of M2 the global route of T28 did not converge
# there, so M2 keeps seven tenths.
set layer_adjustment {M2 0.3 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
# Without a share of critical nets, the congestion passes sent T13's slowest
# nets on detours (a 60 um net came out at 867 ps). Resistance-aware layer
# assignment puts the long ones above M5.
set global_route_options {-critical_nets_percentage 10 -resistance_aware}
set route_overflow_cells 50      ;# after the repairs, left to the closing step

# REPAIR
# Slews are repaired on global-route estimates to 90% of the limit, because
# extracted wires came out up to 3% slower.
set slew_margin 10              ;# percent

# DETAILED ROUTING
set route_threads 8
