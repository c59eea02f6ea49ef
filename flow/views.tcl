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

# INPUT SLEW
# The setup view is timed at the slew that the top may bring to a data pin,
# and every view carries that slew as the pin's limit, so the top repairs any
# pin above it. The other views keep an ideal edge, which gives the larger hold
# constraint.
set view_input_slew 90           ;# ps at SS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {$::env(FLOW_CORNER) eq "WC"} {
  set_input_transition $view_input_slew [all_inputs -no_clocks]
}

# Each corner is written in a session of its own, because with several loaded
# every view takes the slow clock to output.
set suffix [dict get {WC "" TC _typical BC _fast} $::env(FLOW_CORNER)]
set library $views/$design$suffix.lib
write_timing_model -library_name $design$suffix $library

set file [open $library]
set lines [split [read $file] "\n"]
close $file
set limited {}
set limits 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [info exists pin] && $pin ni $clock_ports} {
    lappend limited "${indent}max_transition : $view_input_slew;"
    incr limits
  }
  unset -nocomplain pin
}
set file [open $library w]
puts -nonewline $file [join $limited "\n"]
close $file
puts "views: $limits input pins limited to $view_input_slew ps in $library"
if {$::env(FLOW_CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
