# CLOCK TREE
set clock_min_layer M4
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_pin_buffer BUFx4_ASAP7_75t_L
set sram_clock_depth 1         ;# buffer stages from the clock port
set clock_cluster_size 16
set clock_cluster_diameter 30   ;# um
set hold_buffer_percent 30       ;# of the instances, most hold repair may add
set hold_margin 10              ;# ps, for flat timing and the ECO's hold uncertainty of 10 ps

# GLOBAL ROUTING
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# DETAILED ROUTING
set route_threads 8
