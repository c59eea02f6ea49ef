source flow/load.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
# The top is built on the views of the routed layout and closed on those of the
# closed one.
set layout [expr {[info exists ::env(FLOW_VIEWS_FROM)] ? $::env(FLOW_VIEWS_FROM) : "final"}]
set views [file join $::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_VIEWS_DIR)] ? $::env(FLOW_VIEWS_DIR) : "views"}]]
read_db $::env(FLOW_BUILD)/$layout.odb

# The top drives the block's pins with its own cells, so the views are timed
# without the port driver of the block's constraints.
file mkdir $views
set filtered $views/views.sdc
exec grep -v set_driving_cell $sdc_file > $filtered
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/$layout.spef

# Each corner is written in a session of its own, because with several loaded
# every view takes the slow clock to output.
set suffix [dict get {WC "" TC _typical BC _fast} $::env(FLOW_CORNER)]
write_timing_model -library_name $design$suffix $views/$design$suffix.lib
if {$::env(FLOW_CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
