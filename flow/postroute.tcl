source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
source flow/$::env(FLOW_LEVEL)/settings_close.tcl
source flow/$::env(FLOW_LEVEL)/settings_postroute.tcl
# The clock edits are made by odb in a session of their own, since the
# resizer stopped with EST-0104 on edited nets of a layout read with its
# extracted parasitics.
set postroute_step $::env(FLOW_POSTROUTE_STEP)
if {$postroute_step eq "edits"} {
  read_db $::env(FLOW_BUILD)/close.odb
} else {
  read_db $::env(FLOW_BUILD)/postroute_edits.odb
}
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

if {$postroute_step eq "edits"} {
  remove_fillers
  read_spef $::env(FLOW_BUILD)/close.spef
  timing_line "extracted layout"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/postroute_electrical_before.rpt
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  source flow/postroute_edits.tcl
  write_db $::env(FLOW_BUILD)/postroute_edits.odb
  set placed_file [open $::env(FLOW_BUILD)/postroute_placed.tcl w]
  puts $placed_file [list set placed $placed]
  close $placed_file
  exit
}

# EXTRACTED STARTING POINT
# Every net keeps its extracted parasitics. The estimate made first serves
# only the nets that the edits and repairs create or change.
source $::env(FLOW_BUILD)/postroute_placed.tcl
estimate_parasitics -placement
read_spef $::env(FLOW_BUILD)/close.spef
timing_line "clock edits"

# REPAIR
repair_design -slew_margin $postroute_slew_margin -cap_margin $postroute_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $postroute_setup_margin
if {[catch {repair_timing -hold -hold_margin $postroute_hold_margin -max_buffer_percent $postroute_hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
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
check_placement -verbose

# ROUTING
# Only the nets of new, resized or moved cells lose their wires. The router
# keeps every other wire and works on those nets first.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "post-route repair changed [llength $changed] cells and reroutes [dict size $rerouted] nets"

dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_BUILD)/reports/postroute_congestion.rpt
set route_args [list -output_drc $::env(FLOW_BUILD)/reports/postroute_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/postroute_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/postroute.odb
write_def $::env(FLOW_BUILD)/postroute.def
write_verilog $::env(FLOW_BUILD)/postroute.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/postroute_power.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/postroute.spef
read_spef $::env(FLOW_BUILD)/postroute.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/postroute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/postroute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/postroute_electrical.rpt
set drc_count 0
if {[file exists $::env(FLOW_BUILD)/reports/postroute_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $::env(FLOW_BUILD)/reports/postroute_drc.rpt]]]
}
timing_line "post-route layout"
puts "post-route layout: $drc_count routing violations"
