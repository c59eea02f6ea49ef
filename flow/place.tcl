source flow/load.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scan.tcl

# The chains are stitched in a fresh session, because the resizer of the timing
# driven placement fails on nets that changed behind it (ORD-2018).
read_db $::env(FLOW_BUILD)/global_place.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan enable and test mode are left free in the flow, so that their nets are
# buffered and repaired like any other. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SCAN CHAINS
source flow/$::env(FLOW_LEVEL)/chains.tcl

# REPAIR
estimate_parasitics -placement
repair_design
file mkdir $::env(FLOW_BUILD)/reports
report_checks -path_delay max -group_path_count 20 -digits 1 > $::env(FLOW_BUILD)/reports/place_setup_unrepaired.rpt
puts [format "before timing repair: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(FLOW_BUILD)/place.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
  > $::env(FLOW_BUILD)/reports/place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
  -fields {fanout} -digits 1 > $::env(FLOW_BUILD)/reports/place_setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLOW_BUILD)/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/place_electrical.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $::env(FLOW_BUILD)/reports/place_summary.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
  $cells $cell_area $tap_area $macro_area $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
puts [exec cat $::env(FLOW_BUILD)/reports/place_summary.txt]
