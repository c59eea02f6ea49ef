# CLOCK SINKS
# repair_design leaves clock nets alone. The driver of register and clock gate
# pins over the sink limit on the extracted wires is sized up one step.
set slow_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set slow 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || [string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    if {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max] > $clock_sink_slew} {
      set slow 1
    }
  }
  if {!$slow} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set slow_drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
  }
}
dict for {name master} $slow_drivers {
  set step [lsearch $clock_driver_sizes $master]
  if {$step < 0 || $step == [llength $clock_driver_sizes] - 1} {
    puts "clock driver $name: $master has no larger size"
    continue
  }
  set larger [lindex $clock_driver_sizes [expr {$step + 1}]]
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $larger]
  puts "clock driver $name: $master to $larger for clock sinks over $clock_sink_slew ps"
}

# GATED BRANCHES
# Registers behind a gate that sees the edge more than postroute_gate_early
# ahead of the mean get buffers ahead of the gate's clock pin.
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

set register_mean [clock_arrival [all_registers -clock core_clk -edge_triggered -clock_pins]]
set gate_count 0
foreach inst [$block getInsts] {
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
  if {$early <= $postroute_gate_early} {
    continue
  }
  set count [expr {int(round($early / $postroute_gate_delay))}]
  set clock_pin [$inst findITerm CLK]
  set source [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $postroute_gate_buffer] postroute_gate_${gate_count}_$index]
    set branch [odb::dbNet_create $block postroute_gate_net_${gate_count}_$index]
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
    [$inst getName] [llength $sinks] $early $count]
  incr gate_count
}

