# FLOORPLAN
set design srpe
set sdc_file flow/constraints/srpe.sdc
set west_strip 10               ;# um, west edge to the first column
set east_strip 20               ;# um, last column to the east edge
set edge_strip 4                ;# um, above and below the two rows
set channel 10                  ;# um, between columns
set spine 74                    ;# um, between the rows
set north_channel 5             ;# um, kept free of cells below slices 0 and 1
set channel_reach 20            ;# um of each channel open to cells from the spine
set apb_mouth 20                ;# um of the APB channel open to cells at the north edge
set core_margin 0.54            ;# keeps the boundary rails and straps off the die edge, um

# MACROS
set macro_halo 1.08             ;# rows kept clear around each slice, um

# PINS
set pin_depth 0.192

# POWER
set strap_pitch 5.4
set top_strap_pitch 10.8
set strap_halo 0.4              ;# um, from a slice's spine-facing edge to the core straps

# PLACEMENT
# The spine and the east and west strips hold about 35,600 um2 once the
# channels and edge strips are blocked, and the padded cells take 65% of it.
set place_density 0.70
set place_padding 2              ;# sites on each side of every cell, global placement only
set min_routing_layer M2
set max_routing_layer M7

# SCAN
set scan_chains 17
set scan_columns 4              ;# per top segment, even
