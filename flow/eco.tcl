source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
source flow/$::env(FLOW_LEVEL)/settings_close.tcl
source flow/$::env(FLOW_LEVEL)/settings_eco.tcl

# BLOCK VIEWS
# The top is timed on the views of the ECO slice. corners.tcl takes a block's
# views from the views folder beside the LEF and Liberty that synthesis names,
# so for this session the block's names are moved into the ECO slice's folder.
# The other names (the kit's threshold voltage flavours) stay.
if {$eco_block_folder ne ""} {
  source $::env(ORFS_VARS)
  foreach key {ADDITIONAL_LEFS ADDITIONAL_LIBS} {
    set names {}
    foreach name $::env($key) {
      if {[file exists [file join $eco_block_folder views [file tail $name]]]} {
        set name [file join [pwd] $eco_block_folder [file tail $name]]
      }
      lappend names $name
    }
    set block_names($key) $names
  }
  set vars_file $::env(FLOW_BUILD)/eco_vars.tcl
  set file [open $vars_file w]
  puts $file [list source $::env(ORFS_VARS)]
  puts $file [list set ::env(ADDITIONAL_LEFS) $block_names(ADDITIONAL_LEFS)]
  puts $file [list set ::env(ADDITIONAL_LIBS) $block_names(ADDITIONAL_LIBS)]
  close $file
  set ::env(ORFS_VARS) $vars_file
}
source flow/corners.tcl

# The repair step works on the base layout and saves it unrouted where it
# changed. The route step runs in a session of its own each time, since a
# second detailed route in one session, after the first stopped, left 686
# violations between clock wires and the rails that 64 passes kept. Extraction
# drops the router's patches, so the route step saves its layout before it
# extracts, and the swaps on the extracted wires run in a third session.
set eco_step [expr {[info exists ::env(FLOW_ECO_STEP)] ? $::env(FLOW_ECO_STEP) : "repair"}]
read_db $::env(FLOW_BUILD)/[dict get [list repair $eco_from route eco_route swap eco_routed] $eco_step].odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# Parasitics come ahead of the constraints, as in sign-off, because the port
# budgets count from the register nearest the mean clock arrival, and that
# register is picked when the constraints are read. The route step times
# nothing.
set eco_parasitics [dict get [list repair $eco_from route "" swap eco_routed] $eco_step]
if {$eco_parasitics ne ""} {
  read_spef -corner slow $::env(FLOW_BUILD)/$eco_parasitics.spef
  read_spef -corner fast $::env(FLOW_BUILD)/$eco_parasitics.spef
}
read_sdc $eco_sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and hold repair takes them
# at that.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $close_hold_inputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports

# Figures are read after a full search, since swaps by odb leave the worst
# slack out of date.
proc timing_line {label} {
  sta::arrivals_invalid
  set hold_slow [llength [find_timing_paths -path_delay min -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_fast [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set report ""
  tee -quiet -variable report {report_check_types -max_slew -violators}
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (slow), %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  puts "$label: $hold_slow hold endpoints under 0 ps (slow), $hold_fast (fast), [regexp -all {VIOLATED} $report] pins over their slew limit"
}

proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}

set vt_flavours {SL L R}

proc faster_variant {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    return ""
  }
  set name $stem[lindex $::vt_flavours [expr {[lsearch $::vt_flavours $flavour] - 1}]]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {$eco_step eq "repair"} {
  # STARTING POINT
  timing_line "$eco_from layout"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/eco_electrical_before.rpt

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  }
  set net_pins {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set net_pins [$net getName] [lsort $pins]
  }

  # DRIVER SWAPS
  # Drivers of pins over the slew limit first go faster by threshold voltage,
  # up to eco_driver_swaps flavours, because a swap keeps the cell in place and
  # adds nothing to the ECO's budget. The swaps come before the estimates are
  # set up, since a cell swapped ahead of repair_design stopped the next repair
  # with EST-0104 in the patch trial.
  for {set round 1} {$round <= $eco_driver_swaps} {incr round} {
    set report ""
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set swapped 0
    foreach cell [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $cell]]
      set variant [faster_variant [[$inst getMaster] getName]]
      if {$variant ne "" && ![drives_clock $inst]} {
        $inst swapMaster [[ord::get_db] findMaster $variant]
        incr swapped
      }
    }
    timing_line "driver swaps, round $round ($swapped of [dict size $drivers] drivers)"
  }

  # FROZEN CLOCK TREE
  # Clock nets and the buffers that drive them are kept from the repairs, and
  # let go again before the database is written. A clock gate is left free,
  # because repair cannot buffer the enable of a cell held so (RSZ-3006), and
  # no repair here sizes a clock gate.
  set frozen_nets {}
  set frozen_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    lappend frozen_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set frozen_cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set held 0
  dict for {name inst} $frozen_cells {
    set data_inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        incr data_inputs
      }
    }
    if {$data_inputs == 0} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "frozen clock tree: [llength $frozen_nets] nets, $held of [dict size $frozen_cells] driving cells held"

  # GLOBAL ROUTING
  # Nets that the repairs change are estimated from placement, every other net
  # keeps its extracted parasitics. Estimated from the global route, slew repair
  # stopped on a net whose cells its own legalization had moved (RSZ-0074).
  remove_fillers
  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 {*}$global_route_options
  estimate_parasitics -placement
  read_spef -corner slow $::env(FLOW_BUILD)/$eco_from.spef
  read_spef -corner fast $::env(FLOW_BUILD)/$eco_from.spef
  global_route -start_incremental

  # REPAIR
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }

  # Endpoints that hold repair left get one delay cell ahead of the capturing
  # pin.
  set late_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend late_pins [get_full_name $endpoint]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set delay_count 0
  foreach pin $late_pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_delay_$delay_count -net_name eco_delay_net_$delay_count
    incr delay_count
  }
  puts "delay cells ahead of capturing pins: $delay_count"
  timing_line "repaired"

  # Cells that the repairs left as they were keep their places, so only new and
  # resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/eco_congestion.rpt

  foreach net $frozen_nets {
    $net setDoNotTouch 0
  }
  dict for {name inst} $frozen_cells {
    $inst setDoNotTouch 0
  }

  # CHANGED NETS
  # Only nets whose pins changed or moved lose their wires.
  set changed_cells 0
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [lsort $pins]} {
      dict set changed_nets [$net getName] $net
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco changed $changed_cells cells and reroutes [dict size $changed_nets] nets"
  write_db $::env(FLOW_BUILD)/eco_route.odb
  exit
}

proc drc_count {} {
  set file $::env(FLOW_BUILD)/reports/eco_drc.rpt
  if {![file exists $file]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type} [exec cat $file]]]
}

# DETAILED ROUTING
# The router can stop on an untouched pin without an access point (DRT-1231).
# That cell's nets then lose their wires too, and the layout is saved for a
# fresh session (status 3). Changed nets that do not route clean are routed
# again with every other signal net, as in the closing step, in a fresh
# session too.
if {$eco_step eq "route"} {
  proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    return $count
  }

  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  puts "eco route: [expr {[llength [$block getNets]] - $kept}] nets to route, $kept keep their wires"

  set route_args [list -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  file delete -force $::env(FLOW_BUILD)/reports/eco_drc.rpt
  # The error carries only its code, so the pin is read from the router's own
  # lines.
  set route_output ""
  if {[catch {tee -variable route_output [list detailed_route {*}$route_args]} message]} {
    if {![regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
      error $message
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]]
    }
    if {$inst eq "NULL"} {
      error $message
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    puts "eco route stopped on [$inst getName], whose [destroy_wires $nets] nets lose their wires too"
    write_db $::env(FLOW_BUILD)/eco_route.odb
    exit 3
  }
  set violations [drc_count]
  puts "eco route: $violations routing violations"
  if {$violations > 0 && $kept > 0} {
    puts "eco route: every signal net is routed again ([destroy_wires [$block getNets]] nets)"
    write_db $::env(FLOW_BUILD)/eco_route.odb
    exit 3
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(FLOW_BUILD)/reports/eco_antennas.rpt

  # FILL
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  }
  global_connect

  write_db $::env(FLOW_BUILD)/eco_routed.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLOW_BUILD)/eco_routed.spef
  exit
}

# EXTRACTED ECO LAYOUT
timing_line "extracted eco layout"

# THRESHOLD VOLTAGE SWAPS
# On the extracted wires, cells go one flavour faster where a setup path is
# under the margin or a pin is over its slew limit. A swap keeps footprint and
# pins, so no wire changes. A setup swap is kept if the endpoint gains and
# hold through the cell stays above the hold margin or no worse, a slew swap
# if the pin gains and the worst setup and hold stay above their margins or no
# worse. The clock tree keeps its cells.
proc pin_slack {name property} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return [get_property $pins $property]
}

proc hold_through {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $cell]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each path's cells are listed before any slack is read, because reading one
# ends the search that found the paths.
set setup_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
    -group_path_count $eco_swap_paths -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend setup_paths [list [get_full_name [get_property $path endpoint]] [lsort -unique $cells]]
}

set swaps {}
foreach path $setup_paths {
  lassign $path endpoint cells
  foreach cell $cells {
    if {[pin_slack $endpoint slack_max] >= $eco_setup_margin} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    set variant [faster_variant $master]
    if {$variant eq "" || [dict exists $swaps $cell] || [drives_clock $inst]} {
      continue
    }
    set hold_before [hold_through $cell]
    set setup_before [pin_slack $endpoint slack_max]
    $inst swapMaster [[ord::get_db] findMaster $variant]
    set hold_after [hold_through $cell]
    if {[pin_slack $endpoint slack_max] <= $setup_before
        || ($hold_after < $eco_hold_margin && $hold_after < $hold_before)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    dict set swaps $cell [list setup $master $variant]
  }
}
puts "setup paths under [format %.0f $eco_setup_margin] ps: [llength $setup_paths], [dict size $swaps] cells swapped faster"

set slew_report ""
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] && [llength [get_pins -quiet $name]]} {
    lappend slew_pins $name
  }
}
set slew_swaps 0
foreach name $slew_pins {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $driver]]
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set master [[$inst getMaster] getName]
  set variant [faster_variant $master]
  if {$variant eq "" || [dict exists $swaps $cell] || [drives_clock $inst]} {
    continue
  }
  sta::arrivals_invalid
  set setup_before [sta::worst_slack -max -corner slow]
  set hold_before [sta::worst_slack -min -corner fast]
  set slew_before [get_property [get_pins $name] slew_max]
  $inst swapMaster [[ord::get_db] findMaster $variant]
  sta::arrivals_invalid
  set setup_after [sta::worst_slack -max -corner slow]
  set hold_after [sta::worst_slack -min -corner fast]
  if {[get_property [get_pins $name] slew_max] >= $slew_before
      || ($setup_after < $eco_setup_margin && $setup_after < $setup_before)
      || ($hold_after < $eco_hold_margin && $hold_after < $hold_before)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    continue
  }
  dict set swaps $cell [list slew $master $variant]
  incr slew_swaps
}
puts "pins over their slew limit: [llength $slew_pins], $slew_swaps drivers swapped faster"

# WRITE
write_db $::env(FLOW_BUILD)/eco.odb
write_def $::env(FLOW_BUILD)/eco.def
write_verilog $::env(FLOW_BUILD)/eco.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/eco_power.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/eco.spef
read_spef -corner slow $::env(FLOW_BUILD)/eco.spef
read_spef -corner fast $::env(FLOW_BUILD)/eco.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/eco_electrical.rpt
set swap_file [open $::env(FLOW_BUILD)/reports/eco_swaps.rpt w]
dict for {cell change} $swaps {
  puts $swap_file [list [lindex $change 0] $cell {*}[lrange $change 1 end]]
}
close $swap_file
timing_line "eco layout"
puts "eco layout: [drc_count] routing violations"
