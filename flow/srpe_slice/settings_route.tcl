# CLOCK TREE
set clock_min_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_pin_buffer BUFx4_ASAP7_75t_L
set sram_clock_depth 1         ;# buffer stages from the clock port
set clock_cluster_size 16
set clock_cluster_diameter 30   ;# um
set clock_balance_window 15     ;# ps, a gate's registers from the mean at SS
set clock_balance_buffer_delay 30 ;# ps, first guess for one pin buffer at SS
set clock_balance_stage_delay 25 ;# ps, first guess for one tree stage at SS
set clock_balance_rounds 6
set hold_buffer_percent 15       ;# of the instances, most hold repair may add
set hold_margin 10              ;# ps, for flat timing and the ECO's hold uncertainty of 10 ps
set shift_hold_inputs {scan_in[*]} ;# held at no minimum input delay in hold repair

# SCAN
set scan_reorder 0                ;# chains keep the order of placement

# GLOBAL ROUTING
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
set global_route_options {}

# REPAIR
# Slews are repaired on global-route estimates to 90% of the limit, because
# extracted wires came out up to 3% slower.
set slew_margin 10              ;# percent

# DETAILED ROUTING
set route_threads 8
