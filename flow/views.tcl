source flow/load.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
read_db $::env(FLOW_BUILD)/final.odb

# The top drives the block's pins with its own cells, so the views are timed
# without the port driver of the block's constraints.
file mkdir $::env(FLOW_BUILD)/views
set filtered $::env(FLOW_BUILD)/views/views.sdc
exec grep -v set_driving_cell $sdc_file > $filtered
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/final.spef

# Each corner is written in a session of its own, because with several loaded
# every view takes the slow clock to output.
set suffix [dict get {WC "" TC _typical BC _fast} $::env(FLOW_CORNER)]
write_timing_model -library_name $design$suffix $::env(FLOW_BUILD)/views/$design$suffix.lib
if {$::env(FLOW_CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/views/$design.lef
}
