# Usage: CHECK_LEVEL=srpe_slice|srpe CHECK_CORNER=slow|fast openroad -no_init -exit
# scripts/clock_report.tcl, with CHECK_DB (default the level's last layout,
# build/srpe_slice/close.odb or build/srpe/patch.odb) and CHECK_SPEF (default
# its SPEF, or none for unextracted wires).
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# The rising or falling edge at which a register's clock pin samples, from its
# clock-to-output arc.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latest arrival in ps of each clock's edge that makes the pin's active edge,
# by clock name.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found {}
  if {$edge eq ""} { return $found }
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
  }
  $paths finish
  return $found
}

proc summary {prefix times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure ${prefix}_pins [llength $times]
  figure ${prefix}_min_ps [format %.1f $low]
  figure ${prefix}_max_ps [format %.1f $high]
  figure ${prefix}_mean_ps [format %.1f $mean]
  return [expr {$high - $low}]
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  set corner $::env(CHECK_CORNER)
  if {$level ni {srpe_slice srpe}} {
    error "CHECK_LEVEL is $level, not srpe_slice or srpe"
  }
  if {$corner ni {slow fast}} {
    error "CHECK_CORNER is $corner, not slow or fast"
  }
  set layout [dict get {srpe_slice close srpe patch} $level]
  set database build/$level/$layout.odb
  if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
  set spef build/$level/$layout.spef
  if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
  foreach file [list $database {*}[expr {$spef eq "none" ? {} : $spef}]] {
    if {![file exists $file]} { error "$file does not exist" }
  }

  # LIBRARIES
  # One corner a session, so every library keeps its own name. The SRAMs have
  # a typical view only, which serves both corners. The top reads the slice
  # from the views of its closed layout where they exist.
  source build/$level/synth/objects/asap7/$level/base/vars.tcl
  source $::env(PLATFORM_TCL)
  set prefix [expr {$corner eq "slow" ? "WC" : "BC"}]
  foreach lib $::env(${prefix}_NLDM_LIB_FILES) {
    read_liberty $lib
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[string match */fakeram_* $lib]} {
      read_liberty $lib
      continue
    }
    set routed [file join [file dirname $lib] handoff [file tail $lib]]
    if {[file exists $routed]} {
      set lib $routed
    } else {
      puts "note: no closed view beside $lib, the abstract is read"
    }
    if {$corner eq "fast"} { set lib [file rootname $lib]_fast.lib }
    read_liberty $lib
  }
  read_db $database
  puts "database $database, parasitics $spef, corner $corner"
  if {$spef ne "none"} {
    read_spef $spef
  }

  # CONSTRAINTS
  # Arrivals are reported without the 5% OCV derate, which the timing checks
  # add on top of them.
  set ::clock_tree_built 1
  read_sdc flow/constraints/$level.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set clock core_clk
  set period [get_property [get_clocks $clock] period]

  # TREE
  # The tree is walked from the clock port through buffers, inverters and
  # clock gates. A clock net that reaches its sinks with no buffer has no tree.
  set block [ord::get_db_block]
  set buffers 0
  set gates 0
  set seen {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        incr buffers
      } elseif {[string match ICG* $name]} {
        incr gates
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  figure $level.$corner.tree_buffers $buffers
  figure $level.$corner.tree_gates $gates
  if {$buffers == 0} {
    fail "$clock reaches its sinks through no buffer"
  }

  # ARRIVALS
  # Registers are the flops and latches among the timing sinks. Clock gates,
  # SRAMs and hardened blocks are reported apart or not at all.
  sta::worst_slack_cmd max
  set registers {}
  set srams {}
  set blocks {}
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    if {![dict exists $arrivals $clock]} continue
    set time [dict get $arrivals $clock]
    if {[string match fakeram* [$master getName]]} {
      lappend srams $time
    } elseif {[$master isBlock]} {
      lappend blocks $time
    } else {
      lappend registers $time
    }
  }
  if {![llength $registers]} {
    error "$clock reaches no register"
  }
  set skew [summary $level.$corner.register $registers]
  figure $level.$corner.register_skew_ps [format %.1f $skew]
  figure $level.$corner.period_ps [format %.1f $period]
  if {[llength $srams]} { summary $level.$corner.sram $srams }
  if {[llength $blocks]} { summary $level.$corner.block $blocks }
  if {$unclocked} {
    fail "$unclocked register clock pins have no clock"
  }
  if {$corner eq "slow" && $skew > 0.1 * $period} {
    fail [format "register skew of %s at the slow corner is %.1f ps, above %.1f ps" $clock $skew [expr {0.1 * $period}]]
  }
} message]} {
  puts "ERROR $message"
  exit 2
}

if {$failures} {
  puts "CLOCK REPORT FAILED ($failures)"
  exit 1
}
puts "CLOCK REPORT PASSED"
