source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
read_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# DETAILED ROUTING
file mkdir $::env(FLOW_BUILD)/reports
set route_args [list -output_drc $::env(FLOW_BUILD)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Diodes go in where the routed wires still break an antenna rule, and the
# changed nets are routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/route_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/final_power.v

# REPORTS
# RC extraction of the routed wires, one corner's rules for both.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/final.spef
read_spef $::env(FLOW_BUILD)/final.spef
# The constraints follow the parasitics, as in sign-off, because the port
# budgets count from the register nearest the mean clock arrival, and that
# register is picked when the constraints are read.
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/final_electrical.rpt
report_clock_skew > $::env(FLOW_BUILD)/reports/final_skew.rpt
set drc_count 0
if {[file exists $::env(FLOW_BUILD)/reports/route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $::env(FLOW_BUILD)/reports/route_drc.rpt]]]
}
puts [format "final: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast), %d routing violations" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast] $drc_count]
