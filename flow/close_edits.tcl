# STARTING POINT
timing_line "$close_from layout"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/close_electrical_before.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CLOCK NETS
# A few long branches of the tree came out slower than their estimate, and
# repair_design leaves clock nets alone. Buffer inputs over the split limit
# are moved to a new buffer at their centre, and the driver of register clock
# pins over the sink limit is sized up one step.
set units [$block getDbUnitsPerMicron]
set splits {}
set slow_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set master [[$iterm getInst] getMaster]
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      if {$slew > $clock_split_slew} {
        lappend far $iterm
      }
    } elseif {$slew > $clock_sink_slew} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  if {[llength $far]} {
    dict set splits [$net getName] $far
  }
}

set split 0
dict for {name iterms} $splits {
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] clock_split_$split]
  set branch [odb::dbNet_create $block clock_split_net_$split]
  $branch setSigType CLOCK
  $branch setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock net %s: %d buffer inputs over %.0f ps take %s at (%.1f, %.1f) um" $name [llength $iterms] \
    $clock_split_slew [$buffer getName] [expr {$x / $units}] [expr {$y / $units}]]
  incr split
}

# A driver already at the largest size keeps its net only where
# clock_sink_split is set. There the register pins over the sink limit move
# to a new buffer at their centre, since a wire-bound tail gains nothing from
# a stronger driver.
set resized_drivers 0
set sink_split [expr {[info exists clock_sink_split] && $clock_sink_split}]
dict for {name inst} $slow_drivers {
  set step [lsearch $clock_driver_sizes [[$inst getMaster] getName]]
  if {$step >= 0 && $step < [llength $clock_driver_sizes] - 1} {
    set larger [lindex $clock_driver_sizes [expr {$step + 1}]]
    puts "clock driver $name: [[$inst getMaster] getName] to $larger for register clock pins over $clock_sink_slew ps"
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr resized_drivers
  } elseif {$step >= 0 && $sink_split} {
    set net [[$inst findITerm Y] getNet]
    set tail {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]
          && [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $clock_sink_slew} {
        lappend tail $iterm
      }
    }
    if {![llength $tail]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $tail {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px / [llength $tail]}]
      set y [expr {$y + $py / [llength $tail]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] clock_split_$split]
    set branch [odb::dbNet_create $block clock_split_net_$split]
    $branch setSigType CLOCK
    $branch setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm $tail {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock net %s: %d register pins over %.0f ps take %s at (%.1f, %.1f) um" [$net getName] [llength $tail] \
      $clock_sink_slew [$buffer getName] [expr {$x / $units}] [expr {$y / $units}]]
    incr split
  }
}

# GATED BRANCHES
# The tree builder balances a gated branch coarsely, and port registers behind
# a gate came out up to 58 ps early. A gate whose registers see the edge more
# than clock_gate_early before the mean of all registers at SS gets buffers
# ahead of its clock pin, one for each clock_pin_delay of its lead over that
# limit.
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } elseif {![$inst isBlock]} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# The arrivals are read in full before any gate is delayed, and after the
# driver swaps above, which the search does not see by itself.
sta::arrivals_invalid
set register_mean [clock_arrival [all_registers -clock core_clk -edge_triggered -clock_pins]]
set early_gates {}
foreach inst [expr {$balance_gated_branches ? [$block getInsts] : {}}] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [get_name [get_property [get_pins "[$inst getName]/CLK"] clocks]] ne "core_clk"} {
    continue
  }
  set sinks [gated_sinks $gated]
  if {![llength $sinks]} {
    continue
  }
  set early [expr {$register_mean - [clock_arrival $sinks]}]
  if {$early > $clock_gate_early} {
    lappend early_gates [list $inst [llength $sinks] $early]
  }
}

set delayed 0
foreach gate $early_gates {
  lassign $gate inst sink_count early
  # Enough buffers to bring the registers within clock_gate_early of the
  # mean, not onto it, since each one costs hold buffers on every input path
  # into the bank.
  set count [expr {int(ceil(($early - $clock_gate_early) / $clock_pin_delay))}]
  set clock_pin [$inst findITerm CLK]
  set source [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] gate_delay_${delayed}_$index]
    set branch [odb::dbNet_create $block gate_delay_net_${delayed}_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set source $branch
  }
  $clock_pin disconnect
  $clock_pin connect $source
  puts [format "clock gate %s: %d registers %.1f ps before the mean, %d buffers ahead of its clock pin" \
    [$inst getName] $sink_count $early $count]
  incr delayed
}

# RESET PINS
# In shift mode a reset pin is timed against the clock at its synchronizer's
# asynchronous pins, where the functional constraints leave it untimed, so
# hold repair cannot see it. Each such pin gets a few buffers ahead of it.
set removal_pins {}
foreach port $close_removal_inputs {
  foreach path [find_timing_paths -from [get_ports $port] -to [all_registers -async_pins] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
      lappend removal_pins [sta::sta_to_db_pin $pin]
    }
  }
}
foreach iterm $removal_pins {
  set source [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $close_removal_buffers} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $close_removal_buffer] removal_delay_[incr removal_count]]
    set branch [odb::dbNet_create $block removal_delay_net_$removal_count]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set source $branch
  }
  $iterm disconnect
  $iterm connect $source
  puts "reset pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $close_removal_buffers buffers ahead of it"
}
