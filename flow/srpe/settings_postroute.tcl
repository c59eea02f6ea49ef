# CLOCK NETS
# Sign-off measures port skew from the mean arrival of all registers, so a
# gated branch this far ahead of the mean on the extracted wires is delayed.
set postroute_gate_early 25     ;# ps, at SS
set postroute_gate_buffer BUFx4_ASAP7_75t_L
set postroute_gate_delay 20     ;# ps, of one such buffer at SS

# REPAIR
set postroute_slew_margin 10    ;# percent
set postroute_setup_margin 10   ;# ps
# Sign-off read hold up to 4.6 ps worse than the flow's extraction of the
# same layout.
set postroute_hold_margin 8     ;# ps
set postroute_hold_buffer_percent 1 ;# of the instances
