source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
if {[info exists ::env(FLOW_PLACE_DEF)]} {
  read_def $::env(FLOW_PLACE_DEF)
} else {
  read_db $::env(FLOW_BUILD)/place.odb
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan enable and test mode are left free in the flow, so that their nets are
# buffered and repaired like any other. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each SRAM is clocked from the register tree a few stages above its leaves,
# through a buffer beside its pin, so that it samples its inputs well ahead of
# the registers that drive them. Its inputs then need no hold buffers, and the
# setup slack into the SRAMs, over 500 ps, pays for it. Only the ungated part
# of the tree is searched.
set branches {}
set pending [list [[$block findBTerm core_clk] getNet] 0]
while {[llength $pending]} {
  lassign [lrange $pending 0 1] net depth
  set pending [lrange $pending 2 end]
  set driver [$net getFirstOutput]
  if {$depth == $sram_clock_depth && $driver ne "NULL"} {
    dict set branches [$net getName] [list $net [$driver getAvgXY]]
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$depth + 1}]
      }
    }
  }
}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 0
  dict for {name item} $branches {
    lassign $item net location
    lassign $location found bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  set sram [[$iterm getInst] getName]
  $iterm connect $best
  insert_buffer -buffer_cell $clock_pin_buffer -net [$best getName] -load_pins [list $sram/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${sram}_clock_buffer
  puts [format "SRAM clock %s/clk on %s, %.1f um from its driver" $sram [$best getName] [expr {double($distance) / $dbu}]]
}
repair_clock_nets

# LEGALIZATION
detailed_placement

# REPAIR
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# At the top, a stop at the buffer cap is reported and the stage goes on, so
# that the run shows the misses that remain.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
write_db $::env(FLOW_BUILD)/cts.odb

# REPORTS
estimate_parasitics -placement
file mkdir $::env(FLOW_BUILD)/reports
report_clock_skew > $::env(FLOW_BUILD)/reports/cts_skew.rpt
file delete $::env(FLOW_BUILD)/reports/cts_sram_hold.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/cts_hold.rpt
foreach iterm $sram_clocks {
  report_checks -path_delay min -to [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] -corner fast -digits 1 \
    >> $::env(FLOW_BUILD)/reports/cts_sram_hold.rpt
}
puts [format "after clock tree: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
