source flow/corners.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings_route.tcl
source flow/$::env(FLOW_LEVEL)/settings_close.tcl
source flow/$::env(FLOW_LEVEL)/settings_patch.tcl
set patch_from [expr {[info exists ::env(FLOW_PATCH_FROM)] ? $::env(FLOW_PATCH_FROM) : "close"}]
set patch_to [expr {[info exists ::env(FLOW_PATCH_TO)] ? $::env(FLOW_PATCH_TO) : "patch"}]
read_db $::env(FLOW_BUILD)/$patch_from.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# Every wire stays as routed, so the extracted parasitics hold for the whole
# patch. They come ahead of the constraints, as in sign-off, because the port
# budgets count from the register nearest the mean clock arrival, and that
# register is picked when the constraints are read.
read_spef $::env(FLOW_BUILD)/$patch_from.spef
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and the patch takes them at
# that.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $close_hold_inputs]
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports

# A swapped register leaves the worst slack that the search keeps out of date,
# so every figure below comes from a full search.
proc timing_line {label} {
  sta::arrivals_invalid
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# EXTRACTED STARTING POINT
timing_line "extracted layout"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/patch_electrical_before.rpt

# THRESHOLD VOLTAGE SWAPS
# The SLVT, LVT and RVT flavours of a cell share its footprint and pin shapes,
# so a swap moves no cell and touches no wire. A slower flavour on a hold path
# adds delay, and a faster one on a setup path removes it. Each swap is kept
# only if the other check through the cell stays above its margin, or no
# worse than it was.
set vt_flavours {SL L R}
set swaps {}

proc vt_variant {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::vt_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_flavours]} {
    return ""
  }
  set name $stem[lindex $::vt_flavours $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Swapped by odb, so the resizer takes no part and every net keeps its
# extracted parasitics.
proc swap_master {cell master} {
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc worst_pin_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of each failing path are listed before any slack is read, since
# reading one ends the search that found the paths.
proc failing_paths {delay corner margin count} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
      -group_path_count $count -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    # The capturing register is the endpoint's own cell and is left alone.
    set end_cell [expr {[string first / $endpoint] < 0 ? "" : [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]}]
    lappend found [list $endpoint [lsearch -all -inline -not -exact $cells $end_cell]]
  }
  return $found
}

proc endpoint_slack {endpoint property} {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports $endpoint]
  }
  return [get_property $pins $property]
}

# One pass over the failing paths of one kind. Hold swaps go one flavour
# slower and keep setup, setup swaps go one faster and keep hold.
proc swap_pass {kind} {
  global patch_setup_margin patch_hold_margin patch_swap_paths swaps
  if {$kind eq "hold"} {
    set paths [failing_paths min fast $patch_hold_margin $patch_swap_paths]
    set step 1
    set own slack_min
    set own_margin $patch_hold_margin
    set other slack_max
    set other_margin $patch_setup_margin
  } else {
    set paths [failing_paths max slow $patch_setup_margin $patch_swap_paths]
    set step -1
    set own slack_max
    set own_margin $patch_setup_margin
    set other slack_min
    set other_margin $patch_hold_margin
  }
  set count 0
  set tried {}
  foreach path $paths {
    lassign $path endpoint cells
    foreach cell $cells {
      if {[endpoint_slack $endpoint $own] >= $own_margin} {
        break
      }
      if {[dict exists $tried $cell]} {
        continue
      }
      dict set tried $cell 1
      set master [get_property [get_cells $cell] ref_name]
      set variant [vt_variant $master $step]
      if {$variant eq ""} {
        continue
      }
      set other_before [worst_pin_slack $cell $other]
      set own_before [endpoint_slack $endpoint $own]
      swap_master $cell $variant
      set other_after [worst_pin_slack $cell $other]
      set own_after [endpoint_slack $endpoint $own]
      if {($other_after < $other_margin && $other_after < $other_before) || $own_after <= $own_before} {
        swap_master $cell $master
        continue
      }
      lappend swaps [list $kind $cell $master $variant]
      incr count
    }
  }
  return [list [llength $paths] $count]
}

for {set round 1} {$round <= $patch_swap_rounds} {incr round} {
  set total 0
  foreach kind {setup hold} {
    lassign [swap_pass $kind] paths count
    puts "round $round: $paths $kind paths under margin, $count cells swapped"
    incr total $count
  }
  timing_line "round $round"
  if {$total == 0} {
    break
  }
}

# CAPTURE CLOCKS
# A hold path whose cells have no slower flavour left gains when its capturing
# register sees the edge earlier. The drivers above that register's clock pin,
# up to the gate or the few buffers over it, go one flavour faster. Such a swap
# moves the clock of every register below it, so each is judged on the worst
# setup and hold of the whole design, like the drivers of slow transitions.
proc clock_drivers {pin levels} {
  set cells {}
  for {set level 0} {$level < $levels} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $cells
}

set capture_tried {}
set capture_count 0
foreach path [failing_paths min fast $patch_capture_margin $patch_swap_paths] {
  set endpoint [lindex $path 0]
  if {[string first / $endpoint] < 0} {
    continue
  }
  set register [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set clock_pin [get_pins -quiet $register/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  foreach cell [clock_drivers $clock_pin $patch_capture_levels] {
    # The list was read before the first swap, which may already have
    # lifted this path.
    if {[endpoint_slack $endpoint slack_min] >= $patch_capture_margin} {
      break
    }
    if {[dict exists $capture_tried $cell]} {
      continue
    }
    dict set capture_tried $cell 1
    set master [get_property [get_cells $cell] ref_name]
    set variant [vt_variant $master -1]
    if {$variant eq ""} {
      continue
    }
    sta::arrivals_invalid
    set setup_before [sta::worst_slack -max -corner slow]
    set hold_before [sta::worst_slack -min -corner fast]
    set end_before [endpoint_slack $endpoint slack_min]
    swap_master $cell $variant
    sta::arrivals_invalid
    set setup_after [sta::worst_slack -max -corner slow]
    set hold_after [sta::worst_slack -min -corner fast]
    set end_after [endpoint_slack $endpoint slack_min]
    if {($setup_after < $patch_setup_margin && $setup_after < $setup_before)
        || $hold_after < $hold_before || $end_after <= $end_before} {
      swap_master $cell $master
      continue
    }
    lappend swaps [list capture $cell $master $variant]
    incr capture_count
    puts [format "capture clock %s: %s to %s, endpoint %s %.1f to %.1f ps" $cell $master $variant $endpoint $end_before $end_after]
  }
}
puts "capture clocks: [dict size $capture_tried] drivers tried, $capture_count swapped"
timing_line "capture clocks"

# SLOW TRANSITIONS
# Register clock pins over the sink slew limit, and any pin over its slew
# limit, on the extracted wires get their driver one flavour faster. A driver
# may sit in the clock tree, so each swap is judged on the worst setup and hold
# of the whole design and kept only if they stay above their margins or no
# worse.
proc add_driver {drivers pin} {
  # A port has no is_port property, and its net carries the port's name.
  if {[catch {get_property $pin is_port}]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } elseif {[get_property $pin direction] eq "output"} {
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    return $drivers
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  return $drivers
}

set slow_drivers {}
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend sinks [get_pins "[$inst getName]/CLK"]
  }
}
foreach pin $sinks {
  if {[get_property $pin slew_max] > $patch_sink_slew} {
    set slow_drivers [add_driver $slow_drivers $pin]
  }
}
set ::slew_report ""
tee -quiet -variable ::slew_report {report_check_types -max_slew -violators}
set slew_pins 0
foreach line [split $::slew_report "\n"] {
  if {$slew_pins < $patch_slew_pins && [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin]} {
      set slow_drivers [add_driver $slow_drivers $pin]
      incr slew_pins
    }
  }
}
puts "slow transitions: [dict size $slow_drivers] drivers"

# A swap that is undone leaves the design as it was, so the figures before
# each swap are those after the last one kept, and one search a driver does.
sta::arrivals_invalid
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
foreach cell [dict keys $slow_drivers] {
  set master [get_property [get_cells $cell] ref_name]
  set variant [vt_variant $master -1]
  if {$variant eq ""} {
    puts "driver $cell: $master has no faster flavour"
    continue
  }
  swap_master $cell $variant
  sta::arrivals_invalid
  set setup_after [sta::worst_slack -max -corner slow]
  set hold_after [sta::worst_slack -min -corner fast]
  if {($setup_after < $patch_setup_margin && $setup_after < $setup_before)
      || ($hold_after < $patch_hold_margin && $hold_after < $hold_before)} {
    swap_master $cell $master
    puts "driver $cell: $variant costs timing, kept $master"
    continue
  }
  set setup_before $setup_after
  set hold_before $hold_after
  lappend swaps [list slew $cell $master $variant]
  puts "driver $cell: $master to $variant"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/patch_electrical_swapped.rpt

set swap_file [open $::env(FLOW_BUILD)/reports/patch_swaps.rpt w]
foreach swap $swaps {
  puts $swap_file [join $swap " "]
}
close $swap_file
puts "patch swapped [llength $swaps] cells"
timing_line "swapped"

# WRITE
write_db $::env(FLOW_BUILD)/$patch_to.odb
write_def $::env(FLOW_BUILD)/$patch_to.def
write_verilog $::env(FLOW_BUILD)/$patch_to.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/${patch_to}_power.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/$patch_to.spef
read_spef $::env(FLOW_BUILD)/$patch_to.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > $::env(FLOW_BUILD)/reports/patch_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $::env(FLOW_BUILD)/reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/patch_electrical.rpt
timing_line "patched layout"
