# PATCH
# On the closed top of T8, sign-off read hold 4.4 ps worse than the flow's
# own extraction and setup 13.7 ps better.
set patch_setup_margin 5        ;# ps
set patch_hold_margin 8         ;# ps
set patch_swap_paths 5000       ;# failing paths read in each pass
set patch_swap_rounds 3
set patch_slew_pins 200        ;# worst pins over their slew limit whose drivers are swapped
# With a capture margin of 4 ps, sign-off read -0.9 ps on a path that the flow
# read at +3.7 ps.
set patch_capture_margin 8      ;# ps, hold paths whose capturing clock drivers are tried
set patch_capture_levels 3      ;# drivers above the register's clock pin
# The closing step aims lower on its estimates. On extracted wires the patch
# works to the sign-off limit of 60 ps, read at SS, which is the slower corner.
set patch_sink_slew 60          ;# ps, register and clock gate pins
