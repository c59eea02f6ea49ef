# Usage: openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_DB naming
# a placed slice database; the slice settings give the targets.
source flow/srpe_slice/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# UTILIZATION
# At placement the cells have not yet grown by the tree, hold and routing
# repairs that the core was sized for, so the band lies a little below the
# final 56%.
set low 0.50
set high 0.58
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $aspect_ratio) > 0.05} {
  fail [format "die is %s x %s um, %.2f:1 instead of %.2f:1" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]
}

# MACROS
# The descriptor SRAM is mirrored in the north-west corner, the two ways are
# stacked in the north-east corner, and all three are fixed.
set descriptors {}
set ways {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend descriptors $inst }
    fakeram_256x64 { lappend ways $inst }
  }
}
if {[llength $descriptors] != 1 || [llength $ways] != 2} {
  fail "expected one fakeram_256x128 and two fakeram_256x64, found [llength $descriptors] and [llength $ways]"
} else {
  set box [[lindex $descriptors 0] getBBox]
  if {[[lindex $descriptors 0] getOrient] ne "MY"} {
    fail "descriptor SRAM is [[lindex $descriptors 0] getOrient], not MY"
  }
  if {[$box xMin] != [$core xMin] || [$box yMax] != [$core yMax]} {
    fail "descriptor SRAM at ([um [$box xMin]], [um [$box yMax]]) is not in the north-west core corner"
  }
  set ways [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $ways]
  set top [$core yMax]
  foreach way $ways {
    set box [$way getBBox]
    if {[$way getOrient] ne "R0"} {
      fail "[$way getName] is [$way getOrient], not R0"
    }
    if {[$box xMax] != [$core xMax] || [$box yMax] != $top} {
      fail "[$way getName] at ([um [$box xMax]], [um [$box yMax]]) is not stacked in the north-east core corner, $way_gap um apart"
    }
    set top [expr {[$box yMin] - round($way_gap * $dbu)}]
  }
  foreach inst [list {*}$descriptors {*}$ways] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
}

# KEEP-OUTS
# No row and no cell may come within the halo of an SRAM.
set halo [expr {round($macro_halo * $dbu)}]
foreach macro [list {*}$descriptors {*}$ways] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      fail "row [$row getName] enters the halo of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMin] < $x1 && [$ibox xMax] > $x0 && [$ibox yMin] < $y1 && [$ibox yMax] > $y0} {
      fail "[$inst getName] lies within the halo of [$macro getName]"
      break
    }
  }
}

# PINS
# Every signal pin is on the south edge, on the pin layer.
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  foreach box $boxes {
    if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
      fail "pin [$bterm getName] at ([um [$box xMin]], [um [$box yMin]]) on [[$box getTechLayer] getName] is not on the south edge on $pin_layer"
    }
  }
}

# ROUTING LAYERS
# Signals route on M1 to M6, and nothing of the slice lies above M6.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M6" || [$block getMaxRoutingLayer] != $top_level} {
  fail "routing stops at $max_routing_layer in the settings and at level [$block getMaxRoutingLayer] in the database, not M6"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has supply wiring on [$layer getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters to
# the next SI pin, and must reach its scan output. Every scan flop is on
# exactly one chain.
proc next_stops {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend stops [list flop $inst] }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $stops
}

set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      fail "chain $chain has [llength $stops] next stops after $length flops"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $item"
      }
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      fail "[$item getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$item getName] $chain
    incr length
    set net [[$item findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
if {$flops != [dict size $on_chain]} {
  fail "[dict size $on_chain] of $flops scan flops are on a chain"
}

puts [format "utilization %.1f%%, die %s x %s um, %d pins, %d scan flops" \
  [expr {100 * $utilization}] [um [$die dx]] [um [$die dy]] $pins $flops]
if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
