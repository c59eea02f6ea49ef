source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# GLOBAL ROUTING
# M2 carries the cells' pin access and the M1 rails' vias, so it is derated
# most.
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(FLOW_BUILD)/reports
pin_access
global_route -congestion_iterations 100 {*}$global_route_options -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/route_congestion.rpt

# After the repairs, a few cells over capacity are left to the closing step,
# which routes every net again. More than route_overflow_cells stops the stage
# as GRT-0116 would.
proc end_incremental_route {congestion_file} {
  file delete -force $congestion_file
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
  set overflow_cells 0
  if {[file exists $congestion_file]} {
    set overflow_cells [llength [regexp -all -inline {violation type} [exec cat $congestion_file]]]
  }
  set overflow_limit [expr {[info exists ::route_overflow_cells] ? $::route_overflow_cells : 0}]
  if {$overflow_cells > 0} {
    puts "incremental global route: $overflow_cells cells over capacity, at most $overflow_limit allowed"
  }
  if {$overflow_cells > $overflow_limit} {
    error "incremental global route left $overflow_cells cells over capacity"
  }
}

# REPAIR
# The constraints are read once the global route gives parasitics, as in
# sign-off, because the port budgets count from the register nearest the mean
# clock arrival, and that register is picked when the constraints are read.
estimate_parasitics -global_routing
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and hold repair takes them
# at that.
if {[llength $shift_hold_inputs]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $shift_hold_inputs]
}
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $::env(FLOW_BUILD)/reports/route_setup_unrepaired.rpt
puts [format "global route before repair: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
end_incremental_route $::env(FLOW_BUILD)/reports/route_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
end_incremental_route $::env(FLOW_BUILD)/reports/route_congestion_antennas.rpt
check_placement -verbose
write_db $::env(FLOW_BUILD)/route.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/route_electrical.rpt
puts [format "after global route: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
