source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
source flow/$::env(FLOW_LEVEL)/settings_close.tcl
set close_from [expr {[info exists ::env(FLOW_CLOSE_FROM)] ? $::env(FLOW_CLOSE_FROM) : "final"}]
set close_step [expr {[info exists ::env(FLOW_CLOSE_STEP)] ? $::env(FLOW_CLOSE_STEP) : "all"}]
if {$close_step eq "repair"} {
  read_db $::env(FLOW_BUILD)/close_edits.odb
} else {
  read_db $::env(FLOW_BUILD)/$close_from.odb
}
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# Parasitics come ahead of the constraints, as in sign-off, because the port
# budgets count from the register nearest the mean clock arrival, and that
# register is picked when the constraints are read. A level closed from its
# global route has no extracted wires yet.
if {$close_step eq "repair"} {
  estimate_parasitics -placement
} elseif {$close_from eq "final"} {
  read_spef $::env(FLOW_BUILD)/final.spef
} else {
  estimate_parasitics -global_routing
}
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and hold repair takes them
# at that.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $close_hold_inputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports

proc timing_line {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# CLOCK AND RESET EDITS
# At the top, repair after these edits in the same session stopped with
# EST-0104, so there they are saved and repair starts in a session of its own,
# as in the route stage.
if {$close_step eq "repair"} {
  source $::env(FLOW_BUILD)/close_placed.tcl
} else {
  source flow/close_edits.tcl
}
if {$close_step eq "edits"} {
  write_db $::env(FLOW_BUILD)/close_edits.odb
  set placed_file [open $::env(FLOW_BUILD)/close_placed.tcl w]
  puts $placed_file [list set placed $placed]
  close $placed_file
  exit
}

# GLOBAL ROUTING
# Nets that the repairs change are estimated, every other net keeps the
# parasitics extracted from the routed layout. Made after
# the clock and reset edits, a global route left the estimator out of step
# with them (EST-0104).
remove_fillers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 {*}$global_route_options
estimate_parasitics -$close_estimates
if {$close_from eq "final"} {
  read_spef $::env(FLOW_BUILD)/final.spef
}
timing_line "clock and reset edits"
# At the top, incremental global routing stopped on a slice pin during repair
# (GRT-0703), so there the nets are routed globally again after legalization,
# with as many congestion passes as the route stage. With 30, the closing
# trial on T7 ended with overflow (GRT-0116).
if {$close_incremental_route} {
  global_route -start_incremental
}

# REPAIR
repair_design -slew_margin $close_slew_margin -cap_margin $close_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $close_setup_margin
if {[catch {repair_timing -hold -hold_margin $close_hold_margin -max_buffer_percent $close_hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
repair_timing -setup -repair_tns 100 -setup_margin $close_setup_margin -skip_buffering

# HOLD ENDPOINTS LEFT
# Hold repair left 16 input buffer entries of slice S26 under 0 ps at FF (down
# to -4.9 ps) with 22 to 32 ps of setup at SS, less than one RVT buffer costs
# there. Where the level names delay cells, slowest first, each register pin
# still under the hold margin gets one ahead of it: the slowest that keeps the
# pin's setup at SS above close_setup_margin. Pins between 0 ps and the margin
# are taken too, since S27's bank 2 entries left at +0.5 ps on the estimate
# came out at -2.0 ps on the extracted layout with 49 ps of setup.
set delay_count 0
if {[info exists close_delay_cells]} {
  set units [$block getDbUnitsPerMicron]
  set late_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $close_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend late_pins [get_full_name $endpoint]
    }
  }
  set fastest [lindex $close_delay_cells end]
  set short_count 0
  foreach pin $late_pins {
    set setup_path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
    if {$setup_path eq "" || [get_property $setup_path slack] <= $close_setup_margin} {
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    # With a single load, insert_buffer names the buffer itself.
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $fastest -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name close_delay_$delay_count -net_name close_delay_net_$delay_count]]
    set kept ""
    foreach cell $close_delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set setup_path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
      if {[get_property $setup_path slack] > $close_setup_margin} {
        set kept $cell
        break
      }
    }
    # Taking the cell out again with remove_buffers stopped a trial of this
    # step (GRT-0013), so the fastest cell stays where none keeps the margin.
    if {$kept eq ""} {
      incr short_count
    }
    incr delay_count
  }
  puts "delay cells ahead of capturing pins: $delay_count, $short_count of them under the setup margin"
}
timing_line "repaired"

# Cells that the repairs left as they were keep their places, so only new and
# resized cells move in legalization.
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
if {$close_incremental_route} {
  global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/close_congestion.rpt
} else {
  # A few cells over capacity by one track are left to the detailed router,
  # whose tracks the global route derates. More than close_overflow_cells
  # stops the step as GRT-0116 would.
  set congestion_file $::env(FLOW_BUILD)/reports/close_congestion.rpt
  file delete -force $congestion_file
  global_route -congestion_iterations 100 {*}$global_route_options -allow_congestion -congestion_report_file $congestion_file
  set overflow_cells 0
  if {[file exists $congestion_file]} {
    set overflow_cells [llength [regexp -all -inline {violation type} [exec cat $congestion_file]]]
  }
  set overflow_limit [expr {[info exists close_overflow_cells] ? $close_overflow_cells : 0}]
  puts "global route: $overflow_cells cells over capacity, at most $overflow_limit allowed"
  if {$overflow_cells > $overflow_limit} {
    error "global route left $overflow_cells cells over capacity"
  }
}

# DETAILED ROUTING
# Routed again from the global route, every signal net. Rerouting only the
# nets of new, resized or moved cells left 436 spacing violations between
# old clock wires and the rails that 64 passes did not clear, and the router
# stopped once on an old flop's pin without access (DRT-1231).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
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
puts "closing changed $changed cells and reroutes $rerouted nets"

set route_args [list -output_drc $::env(FLOW_BUILD)/reports/close_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/close_antennas.rpt

# FILL
# The top's database came through its placed DEF, which carries no supply
# rules, so they are given again before the new cells are tied.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
write_db $::env(FLOW_BUILD)/close.odb
write_def $::env(FLOW_BUILD)/close.def
write_verilog $::env(FLOW_BUILD)/close.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/close_power.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/close.spef
read_spef $::env(FLOW_BUILD)/close.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/close_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/close_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/close_electrical.rpt
set drc_count 0
if {[file exists $::env(FLOW_BUILD)/reports/close_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $::env(FLOW_BUILD)/reports/close_drc.rpt]]]
}
timing_line "closed layout"
puts "closed layout: $drc_count routing violations"
