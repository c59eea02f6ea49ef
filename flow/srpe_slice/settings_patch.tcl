# PATCH
# The slice's closed layout signs off, so the flow does not patch it. These
# serve a patch run by hand on its extracted layout.
set patch_setup_margin 0        ;# ps
set patch_hold_margin 10        ;# ps
set patch_swap_paths 5000       ;# failing paths read in each pass
set patch_swap_rounds 3
set patch_slew_pins 200        ;# worst pins over their slew limit whose drivers are swapped
set patch_capture_margin 4      ;# ps, hold paths whose capturing clock drivers are tried
set patch_capture_levels 3      ;# drivers above the register's clock pin
set patch_sink_slew 60          ;# ps, register and clock gate pins
