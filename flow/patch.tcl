source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
source flow/$::env(FLOW_LEVEL)/settings_close.tcl
set patch_from [expr {[info exists ::env(FLOW_PATCH_FROM)] ? $::env(FLOW_PATCH_FROM) : "close"}]
set patch_to [expr {[info exists ::env(FLOW_PATCH_TO)] ? $::env(FLOW_PATCH_TO) : "patch"}]
read_db $::env(FLOW_BUILD)/$patch_from.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and hold repair takes them
# at that.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $close_hold_inputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_BUILD)/reports

proc timing_line {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# EXTRACTED STARTING POINT
# Nets that the patch changes are estimated from their placement, every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
read_spef $::env(FLOW_BUILD)/$patch_from.spef
timing_line "extracted layout"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/patch_electrical_before.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SLEW REPAIR
repair_design -slew_margin $patch_slew_margin -cap_margin $patch_slew_margin

# CLOCK SINK DRIVERS
# The closing step judged clock slews on global-route estimates, and a few
# register clock pins came out over the limit once extracted. The driver of
# each such pin, a tree buffer or a clock gate, is sized up one step.
proc next_size {master sizes} {
  set step [lsearch $sizes $master]
  if {$step < 0 || $step >= [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$step + 1}]]
}

set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend sinks [get_pins "[$inst getName]/CLK"]
  }
}
# Sized through the resizer once repair_design has run. Sized ahead of it, by
# odb or by replace_cell, the next repair stopped with EST-0104.
set slow_drivers {}
foreach pin $sinks {
  if {[get_property $pin slew_max] <= $clock_sink_slew} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set slow_drivers [get_full_name $cell] $cell
  }
}
set resized_drivers 0
dict for {name cell} $slow_drivers {
  set master [get_property $cell ref_name]
  set larger [next_size $master $clock_driver_sizes]
  if {$larger eq ""} {
    set larger [next_size $master $clock_gate_sizes]
  }
  if {$larger eq ""} {
    puts "clock driver $name: $master has no larger size"
    continue
  }
  puts "clock driver $name: $master to $larger for clock pins over $clock_sink_slew ps"
  replace_cell $cell $larger
  incr resized_drivers
}
puts "clock drivers sized up: $resized_drivers"

# TIMING REPAIR
# Extraction read hold a few ps better than sign-off on the closed top, so
# repair keeps a small margin on both sides.
repair_timing -setup -repair_tns 100 -setup_margin $patch_setup_margin
if {[catch {repair_timing -hold -hold_margin $patch_hold_margin -max_buffer_percent $patch_hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
repair_timing -setup -repair_tns 100 -setup_margin $patch_setup_margin -skip_buffering
timing_line "repaired"

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Every signal net is routed again from a fresh global route, as in the
# closing step. Rerouting only the nets of changed cells was tried on the
# slice: 514 hold buffers left 848 violations after the first pass, and the
# third pass stopped on an old flop's scan enable pin without an access point
# (DRT-1231), after as long as a full route takes.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isBlock] || [string match {*FILLER*} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "patch changed $changed cells and reroutes $rerouted nets"

dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_BUILD)/reports/patch_congestion.rpt
set route_args [list -output_drc $::env(FLOW_BUILD)/reports/patch_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/patch_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
write_db $::env(FLOW_BUILD)/$patch_to.odb
write_def $::env(FLOW_BUILD)/$patch_to.def
write_verilog $::env(FLOW_BUILD)/$patch_to.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/${patch_to}_power.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/$patch_to.spef
read_spef $::env(FLOW_BUILD)/$patch_to.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/patch_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/patch_electrical.rpt
set drc_count 0
if {[file exists $::env(FLOW_BUILD)/reports/patch_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $::env(FLOW_BUILD)/reports/patch_drc.rpt]]]
}
timing_line "patched layout"
puts "patched layout: $drc_count routing violations"
