source flow/load.tcl
source flow/srpe/settings.tcl
source flow/scan.tcl
read_verilog $::env(ORFS_RESULTS)/1_2_yosys.v
link_design $design
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# Four columns of slices stand on either side of the spine, with the strips
# and channels of the floorplan around them.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srpe_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set width [expr {$west_strip + 4 * $slice_width + 3 * $channel + $east_strip}]
set height [expr {2 * $edge_strip + 2 * $slice_height + $spine}]
set spine_bottom [expr {$edge_strip + $slice_height}]
set spine_middle [expr {$spine_bottom + $spine / 2.0}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $width $height $slice_width $slice_height]

initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# SLICES
# Slices 0 to 3 form the upper row in R0 and slices 4 to 7 the lower row,
# mirrored about the x axis, so every slice's pins face the spine. Slice k and
# slice k + 4 share column k.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$west_strip + ($index % 4) * ($slice_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_bottom + $spine}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge_strip] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# NORTH CHANNEL
# T20's cells reached the pin edge of slices 0 and 1, and its global route ran
# out of horizontal tracks there and sent wires over those slices. The rows
# of a strip along that edge are cut back to its east end before the taps go
# in, and a blockage keeps global placement out of it.
set north_top [expr {round(($spine_bottom + $spine) * $dbu)}]
set north_bottom [expr {round(($spine_bottom + $spine - $north_channel) * $dbu)}]
set north_east [expr {round(($west_strip + 2 * $slice_width + $channel) * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $north_bottom || [$box yMin] >= $north_top || [$box xMin] >= $north_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {$north_east + ($site_width - ($north_east - [$box xMin]) % $site_width) % $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
  incr cut_rows
}
odb::dbBlockage_create $block 0 $north_bottom $north_east $north_top
puts "north channel: $cut_rows rows cut back"

# CHANNELS AND EDGE STRIPS
# T24's global placement pushed cells of the crowded spine down the channels
# and into the strips along the rows' outer edges, up to 140 um from the cells
# they serve, and its worst path (-249.7 ps) crossed that distance twice.
# Soft blockages keep global placement out of each channel beyond a short
# reach from the spine and out of the edge strips. They are soft because hard
# ones stranded the repair buffers of the APB wires in the channel that brings
# them from the north edge (DPL-0036), and that channel keeps its mouth for
# the APB port buffers.
set spine_top [expr {$spine_bottom + $spine}]
set outer_boxes {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_strip + $column * ($slice_width + $channel)}]
  lappend outer_boxes [list $x 0 [expr {$x + $slice_width}] $edge_strip]
  lappend outer_boxes [list $x [expr {$height - $edge_strip}] [expr {$x + $slice_width}] $height]
  if {$column == 3} {
    continue
  }
  set x [expr {$x + $slice_width}]
  set top_end $height
  if {$column == 1} {
    set top_end [expr {$height - $apb_mouth}]
  }
  lappend outer_boxes [list $x 0 [expr {$x + $channel}] [expr {$spine_bottom - $channel_reach}]]
  lappend outer_boxes [list $x [expr {$spine_top + $channel_reach}] [expr {$x + $channel}] $top_end]
}
# The west strip beside the rows is kept free too. T28's placer filled it
# with lane logic, whose wires then met the west pins' wires in the strip's
# 10 um where it joins the spine, and left about 90 of vertical overflow
# there that extra congestion passes did not remove.
lappend outer_boxes [list 0 $edge_strip $west_strip $spine_bottom]
lappend outer_boxes [list 0 $spine_top $west_strip [expr {$height - $edge_strip}]]
set blocked 0.0
foreach box $outer_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  set blocked [expr {$blocked + ($x2 - $x1) * ($y2 - $y1)}]
}
puts [format "channels and edge strips: %d blockages, %.0f um2" [llength $outer_boxes] $blocked]

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo


# POWER GRID
# The top's own grid is the slice's, and M7 straps run over the slices and the
# spine alike and are the top's supply pins. The slices' M6 pins join the M7
# straps. pdngen's V6 arrays break the deck's cut spacing, so their pitch is
# set by hand.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
# Row cutting keeps only about half of the halo clear above and below a slice,
# so there the straps stop closer to it. With the full halo, the first spine
# row's VDD rail under the lower slices reached no M5 strap and was fed from
# the channels alone (2.04% static drop at the top of run T10).
define_pdn_grid -name slice -macro -cells srpe_slice -voltage_domains CORE \
  -halo [list $macro_halo $strap_halo $macro_halo $strap_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# PINS
# Pins of one edge alternate between its two layers and spread evenly over a
# span of that edge, two tracks a pin at least.
proc place_edge_pins {pins edge layers low high} {
  global block dbu pin_depth
  set die [$block getDieArea]
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set layer [[ord::get_db_tech] findLayer [lindex $layers $index]]
    set grid [$block findTrackGrid $layer]
    set tracks {}
    foreach track [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}] {
      if {$track >= $low * $dbu && $track <= $high * $dbu} { lappend tracks $track }
    }
    set share {}
    for {set position $index} {$position < [llength $pins]} {incr position $count} {
      lappend share [lindex $pins $position]
    }
    set step [expr {double([llength $tracks]) / max(1, [llength $share])}]
    if {$step < 2} {
      error "[llength $share] pins on the $edge edge need two [$layer getName] tracks each, [llength $tracks] lie in the span"
    }
    set width [expr {double([$layer getWidth]) / $dbu}]
    set slot 0
    foreach pin $share {
      set track [expr {double([lindex $tracks [expr {int(($slot + 0.5) * $step)}]]) / $dbu}]
      switch $edge {
        west  { set location [list [expr {$pin_depth / 2}] $track]; set size [list $pin_depth $width] }
        east  { set location [list [expr {double([$die xMax]) / $dbu - $pin_depth / 2}] $track]; set size [list $pin_depth $width] }
        north { set location [list $track [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      }
      place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
      incr slot
    }
  }
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] ni $names} { lappend group [get_full_name $port] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Transport lanes enter on the west edge, centred on the spine, with the core
# clock and reset in their middle.
set west [ports_in_order {tp0_req_* tp0_res_* tp1_req_* tp1_res_* core_clk core_rst_n
  tp2_req_* tp2_res_* tp3_req_* tp3_res_*}]
place_edge_pins $west west {M4 M6} $spine_bottom [expr {$spine_bottom + $spine}]

# Host, SRP, walk and test ports leave on the east edge, centred on the spine
# and as tall as their count needs.
set east [ports_in_order {host_req_* host_cpl_* iu_cmd_* iu_rsp_* walk_req_* walk_rsp_*
  scan_en test_mode scan_in* scan_out*}]
set span [expr {max($spine, [llength $east] / 2 * 2 * 0.064 + 2)}]
place_edge_pins $east east {M4 M6} [expr {$spine_middle - $span / 2}] [expr {$spine_middle + $span / 2}]

# APB enters on the north edge at the mouth of the channel between columns 1
# and 2, which leads it to the spine.
set north [ports_in_order {apb_pclk apb_presetn apb_*}]
set mouth [expr {$west_strip + 2 * $slice_width + $channel}]
place_edge_pins $north north {M5 M7} $mouth [expr {$mouth + $channel}]

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {[llength $west] + [llength $east] + [llength $north] != $signals} {
  error "the edges name [expr {[llength $west] + [llength $east] + [llength $north]}] pins, the top has $signals"
}

# SCAN FLOPS
set swapped [swap_scan_flops $block [[$block findBTerm scan_en] getNet]]
global_connect
puts "scan flops: $swapped"

write_db $::env(FLOW_BUILD)/floorplan.odb
