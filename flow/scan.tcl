# SCAN FLOPS
# SDFHxN has the pins of DFFHQNxN and the drive strength, plus SE and SI. An
# instance can't change to a master with more pins, so each flop is rebuilt
# under its own name on the same nets.
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc swap_scan_flops {block scan_enable} {
  set swapped 0
  foreach inst [$block getInsts] {
    set scan [scan_master [$inst getMaster]]
    if {$scan eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# CHAIN ORDER
# Columns are walked up and down in turn, so a chain with an even number of
# columns ends on the edge where it started.
proc serpentine {insts columns} {
  if {![llength $insts]} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(double($x - $x0) / $span * $columns))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# STITCHING
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each element is an instance and its scan input and output pins. The elements
# are chained from the given net, and the net that leaves the last is returned.
proc link_elements {block net elements} {
  foreach element $elements {
    lassign $element inst in_pin out_pin
    [$inst findITerm $in_pin] connect $net
    set net [output_net $block $inst $out_pin]
  }
  return $net
}

proc stitch_chain {block scan_in scan_out elements} {
  set net [link_elements $block [port_net $block $scan_in] $elements]

  # The RTL ties the scan output low until the chain exists. The chain takes
  # the tie's place at the input of the port buffer, and the tie goes.
  set load [$block findBTerm $scan_out]
  set tie_net [$load getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set load [[$iterm getInst] findITerm A]
      set tie_net [$load getNet]
    }
  }
  $load disconnect
  $load connect $net
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
