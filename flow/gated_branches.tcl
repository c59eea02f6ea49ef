# The tree builder balances each gated branch against the rest from its own
# estimate, and misses by up to 40 ps either way. Each gate is measured at SS
# by the mean arrival at its registers, against the mean of all registers. A
# late gate moves its clock pin one stage up the tree, and an early one gets
# buffers ahead of its clock pin. A buffer left without loads goes. The steps
# are repeated with the delays of a stage and a buffer as measured in the
# round before. Gates balanced ahead of legalization moved again by up to
# 20 ps, so this comes after it.
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc gated_sinks {net} {
  global register_pins
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $register_pins $name]} {
      lappend sinks [dict get $register_pins $name]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "core_clk"} continue
  set sinks [gated_sinks $gated]
  if {[llength $sinks]} {
    dict set gates [$inst getName] [list [$inst findITerm CLK] $sinks]
  }
}
set register_mean [clock_arrival [dict values $register_pins]]
set buffer_delay $clock_balance_buffer_delay
set stage_delay $clock_balance_stage_delay
set history {}
set balance_buffers 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set moved 0
  set buffered 0
  set worst 0.0
  set outside 0
  set buffer_steps {}
  set stage_steps {}
  dict for {name item} $gates {
    lassign $item input sinks
    set offset [expr {[clock_arrival $sinks] - $register_mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $clock_balance_window} { incr outside }
    set last ""
    if {[dict exists $history $name]} {
      lassign [dict get $history $name] last count before
      set step [expr {abs($offset - $before) / $count}]
      if {$last eq "buffer"} { lappend buffer_steps $step }
      if {$last eq "move"} { lappend stage_steps $step }
    }
    # A gate that has crossed the mean stays there, so that none swings
    # between a buffer and a stage.
    if {$last eq "frozen" || ($last eq "buffer" && $offset > 0) || ($last eq "move" && $offset < 0)} {
      dict set history $name [list frozen 1 $offset]
      continue
    }
    dict unset history $name
    set driver [[$input getNet] getFirstOutput]
    if {$offset > max($clock_balance_window, $stage_delay / 2)} {
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} continue
      set old [$input getNet]
      $input disconnect
      $input connect $upper
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
      dict set history $name [list move 1 $offset]
      incr moved
    } elseif {$offset < -max($clock_balance_window, $buffer_delay / 2)} {
      # Made in the database directly, since insert_buffer leaves the
      # estimated parasitics inconsistent after the moves (EST-0104).
      set count [expr {int(floor(-$offset / $buffer_delay + 0.5))}]
      lassign [$input getAvgXY] found x y
      set source [$input getNet]
      for {set index 0} {$index < $count} {incr index} {
        incr balance_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] clock_balance_$balance_buffers]
        set branch [odb::dbNet_create $block clock_balance_net_$balance_buffers]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $branch
      }
      $input disconnect
      $input connect $source
      dict set history $name [list buffer $count $offset]
      incr buffered
    }
  }
  # A measured step outside 10 to 60 ps comes from a gate whose neighbours
  # moved too, and is clipped.
  if {[llength $buffer_steps]} {
    set buffer_delay [expr {min(60.0, max(10.0, [tcl::mathop::+ {*}$buffer_steps] / [llength $buffer_steps]))}]
  }
  if {[llength $stage_steps]} {
    set stage_delay [expr {min(60.0, max(10.0, [tcl::mathop::+ {*}$stage_steps] / [llength $stage_steps]))}]
  }
  puts [format "gated branches, round %d: %d of %d gates over %.0f ps, worst %.1f ps off the mean of %.1f ps, %d moved up, %d buffered (%.1f ps a buffer, %.1f ps a stage)" \
    $round $outside [dict size $gates] $clock_balance_window $worst $register_mean $moved $buffered $buffer_delay $stage_delay]
  if {$moved + $buffered == 0} break
  estimate_parasitics -placement
}
