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

# BLOCK CLOCK PINS
# A hardened block's registers see the edge only after the block's own tree.
# Its clock pin is taken off the net too and fed later by a branch of its own.
set clock_net [[$block findBTerm core_clk] getNet]
set block_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_clocks $iterm
  }
}
foreach iterm $block_clocks {
  $iterm disconnect
}

# CLOCK GATES
# Synthesis leaves every gate an ICGx1 in RVT, whose delay into its subtree
# is large and depends on the subtree's load, and the tree builder misjudges
# it. The gates take the clock buffers' flavour. They stay at x1, the only
# size that the scan shift simulation models.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne $clock_gate_cell} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter -repair_clock_nets

# REGISTER PINS
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}

# STRAY REGISTERS
# The tree builder hangs a few registers on inner nets of the tree, where
# they see the edge up to 60 ps early. Each moves to the nearest leaf net of
# the same tree.

# The tree builder's dummy loads drive nothing and are not stages.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set roots [list $clock_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set strays 0
foreach root $roots {
  set leaves {}
  set inner {}
  foreach net [tree_nets $root] {
    if {[$net getFirstOutput] eq "NULL"} continue
    if {[is_leaf $net]} { lappend leaves $net } else { lappend inner $net }
  }
  if {![llength $leaves]} continue
  foreach net $inner {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $register_pins $name]} continue
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach leaf $leaves {
        lassign [[$leaf getFirstOutput] getAvgXY] found lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr strays
    }
  }
}
puts "registers moved from inner tree nets to leaves: $strays"
estimate_parasitics -placement

# LEAF DRIVERS
# A net whose register pins are over clock_leaf_slew at SS has its driver
# sized up one step, which keeps routed wires under 60 ps at TT. A driver
# already at the largest size is wire-bound, and the tree builder placed some
# of them over 50 um from their registers, so it moves to their centre.
# The stray registers are moved first, so that no driver of an inner net
# follows registers that are about to leave it (T29 sent one 150 um west of
# the leaves it drives, and its branch came 96 ps late).
set resized 0
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set step [lsearch $clock_buffers [[$inst getMaster] getName]]
  if {$step < 0} continue
  set slow 0
  set points {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $register_pins $name]} continue
    lappend points [lrange [$iterm getAvgXY] 1 2]
    if {[get_property [dict get $register_pins $name] slew_max] > $clock_leaf_slew} { set slow 1 }
  }
  if {!$slow} continue
  if {$step < [llength $clock_buffers] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$step + 1}]]]
    incr resized
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    # The tree builder's dummy loads go along with it.
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
        $load setLocation [expr {int($x)}] [expr {int($y)}]
      }
    }
    incr centred
  }
}
puts "leaf drivers for slew: $resized sized up, $centred moved to their registers"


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

# SCAN ORDER
# The chains were stitched at placement, before the tree existed, so chain
# neighbours often hang on different leaves of it, and the scan path between
# them needs a hold buffer. Between a slice chain and the chain's last flop,
# the top flops are put in order again, leaf by leaf in serpentine order and
# each leaf's flops in serpentine order too. Buffers that only served the old
# order go.
proc scan_stop {net} {
  set stops {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend stops $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  if {[llength $stops] != 1} {
    error "[llength $stops] scan inputs follow net [$net getName]"
  }
  return [list [lindex $stops 0] $buffers]
}

if {$scan_reorder} {
  source flow/scan.tcl
  set reordered 0
  set scan_buffers {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set run {}
    set source ""
    while {1} {
      lassign [scan_stop $net] stop buffers
      lappend scan_buffers {*}$buffers
      if {[string match *dbBTerm $stop]} break
      set inst [$stop getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {\[(\d+)\]} [[$stop getMTerm] getName] -> part
        set net [[$inst findITerm "scan_out\[$part\]"] getNet]
        set run {}
        set source $net
        continue
      }
      lappend run $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$source eq "" || [llength $run] < 3} continue

    set last [lindex $run end]
    set leaves {}
    foreach inst [lrange $run 0 end-1] {
      dict lappend leaves [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] $inst
    }
    set net $source
    foreach leaf [serpentine [dict keys $leaves] $scan_columns] {
      foreach inst [serpentine [dict get $leaves $leaf] 2] {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm QN] getNet]
      }
    }
    set input [$last findITerm SI]
    $input disconnect
    $input connect $net
    incr reordered [expr {[llength $run] - 1}]
  }
  set removed 0
  set names [lsort -unique [lmap inst $scan_buffers {$inst getName}]]
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set changed 1
    }
  }
  puts "scan order: $reordered top flops put in leaf order, $removed scan buffers removed"
}

# LEGALIZATION
detailed_placement

# GATED BRANCHES
source flow/gated_branches.tcl

# HARDENED BLOCKS
# A block's registers see the edge its own insertion delay after its clock pin,
# the max_clock_tree_path arc of its Liberty view, and they must see it with
# the mean of the top's registers at SS. The blocks are hung only now, because
# that mean is known once the gates are balanced.
# Each block pin is fed by a chain of branch buffers from the trunk, the nets
# between the clock port and the tree builder's first buffers. The first
# buffer sits beside the tap and the last beside the pin, so the trunk sees
# one more buffer input and no long wire. The clock port's own net is never
# tapped, since repair_clock_nets would buffer it again and move the whole
# tree.

# Rebuilt on every call, spread evenly from the tap to the pin
proc hang_block {iterm tap count} {
  global block clock_branch_buffer
  set name [[$iterm getInst] getName]
  for {set index 0} {[set old [$block findInst ${name}_clock_buffer_$index]] ne "NULL"} {incr index} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  lassign [$iterm getAvgXY] found x y
  lassign $tap net tx ty
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / ($count - 1)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] ${name}_clock_buffer_$index]
    $buffer setLocation [expr {int($tx + $fraction * ($x - $tx))}] [expr {int($ty + $fraction * ($y - $ty))}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    set source $branch
  }
  $iterm connect $source
}

if {[llength $block_clocks]} {
  set insertion {}
  foreach lib $::env(ADDITIONAL_LIBS) {
    set view [file join [file dirname $lib] views [file tail $lib]]
    if {![file exists $view]} continue
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      dict set insertion [file rootname [file tail $lib]] $value
    }
  }

  # The balance buffers are legalized first, which moves the mean by a few ps.
  detailed_placement
  estimate_parasitics -placement
  set register_mean [clock_arrival [dict values $register_pins]]

  # Trunk nets, with their pins as tap points
  set taps {}
  set tree_loads {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set inner 1
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set inner 0
        continue
      }
      lappend points [list $iterm [$inst getName]/[[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        set root_net $net
        lappend tree_loads $iterm
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
    if {!$inner || $net eq $clock_net || [$net getFirstOutput] eq "NULL"} continue
    foreach point $points {
      lassign $point iterm name
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net $x $y [clock_arrival [get_pins $name]]]
    }
  }

  # The tree builder's first buffers can be moved behind a chain of delay
  # buffers, which delays every register of the top alike and none of the
  # trunk.
  proc delay_tree {count} {
    global block clock_branch_buffer root_net tree_loads
    for {set index 0} {[set old [$block findInst clock_tree_delay_$index]] ne "NULL"} {incr index} {
      set net [[$old findITerm Y] getNet]
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
    }
    lassign [[$root_net getFirstOutput] getAvgXY] found x y
    set source $root_net
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] clock_tree_delay_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_tree_delay_net_$index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $branch
      set source $branch
    }
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $source
    }
  }

  # A chain needs a buffer for every clock_branch_span of wire, and one more.
  # A tap's lead is what remains of the pin's target after the tap's arrival
  # and those buffers. The tap with the least lead above clock_tap_lead is
  # taken, or the earliest, and buffers are added for the lead.
  proc choose_tap {iterm target step} {
    global taps dbu clock_branch_span clock_tap_lead
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap net tx ty arrival
      set span [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
      set least [expr {max(2, 1 + int(ceil($span / $clock_branch_span)))}]
      set lead [expr {$target - $arrival - $least * $step}]
      set score [expr {$lead < $clock_tap_lead ? 1000 + $clock_tap_lead - $lead : $lead - $clock_tap_lead}]
      if {$best eq "" || $score < $best_score} {
        set best [list [lrange $tap 0 2] [expr {$least + max(0, int(round($lead / $step)))}]]
        set best_score $score
      }
    }
    return $best
  }

  # First chains
  set hung {}
  foreach iterm $block_clocks {
    set inst [$iterm getInst]
    set delay [dict get $insertion [[$inst getMaster] getName]]
    lassign [choose_tap $iterm [expr {$register_mean - $delay}] $clock_pin_delay] tap count
    hang_block $iterm $tap $count
    dict set hung [$inst getName] [list $iterm $delay $tap $count 0]
  }

  # A block far from the port can miss the mean even from its earliest tap,
  # since the trunk ends at the tree builder's root. The tree is then delayed
  # until the latest block is within half a buffer of the mean.
  set tree_delay 0
  set tree_step $clock_pin_delay
  set first_mean $register_mean
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [clock_arrival [dict values $register_pins]]
    if {$tree_delay} {
      set tree_step [expr {min(60.0, max(10.0, ($mean - $first_mean) / $tree_delay))}]
    }
    set late -1e9
    dict for {name item} $hung {
      lassign $item iterm delay tap count
      set late [expr {max($late, [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]] + $delay - $mean)}]
    }
    puts [format "tree delay, round %d: %d buffers, mean %.1f ps, latest block %.1f ps after it" $round $tree_delay $mean $late]
    if {$late <= $tree_step / 2} break
    incr tree_delay [expr {max(1, int(round($late / $tree_step)))}]
    delay_tree $tree_delay
  }

  # Each round measures the mean and every chain's delay a buffer, and a block
  # more than half a buffer off the mean chooses its tap and buffers again. A
  # block that has crossed the mean from below stays there.
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set register_mean [clock_arrival [dict values $register_pins]]
    set changed 0
    set worst 0.0
    dict for {name item} $hung {
      lassign $item iterm delay tap count last
      set arrival [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]]
      set offset [expr {$arrival + $delay - $register_mean}]
      set step [expr {($arrival - [clock_arrival [get_pins ${name}_clock_buffer_0/A]]) / $count}]
      set step [expr {min(60.0, max(10.0, $step))}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $step / 2 || ($last < 0 && $offset > 0)} continue
      lassign [choose_tap $iterm [expr {$register_mean - $delay}] $step] tap count
      hang_block $iterm $tap $count
      dict set hung $name [list $iterm $delay $tap $count $offset]
      incr changed
    }
    puts [format "hardened blocks, round %d: worst %.1f ps off the mean of %.1f ps, %d changed" $round $worst $register_mean $changed]
    if {!$changed} break
  }

  detailed_placement
  estimate_parasitics -placement
  set register_mean [clock_arrival [dict values $register_pins]]
  dict for {name item} $hung {
    lassign $item iterm delay tap count
    puts [format "%s registers at %.1f ps on %s through %d buffers, the top's at %.1f ps" $name \
      [expr {[clock_arrival [get_pins $name/[[$iterm getMTerm] getName]]] + $delay}] [[lindex $tap 0] getName] $count $register_mean]
  }
}

# REPAIR
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists, after the parasitics, as in sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Shift mode gives these inputs no minimum delay, and hold repair takes them
# at that.
if {[llength $shift_hold_inputs]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports -filter "direction == input" $shift_hold_inputs]
}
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
