# Chains 0 to 15 each lead a share of the top's core flops into one slice
# chain: top chains 2k and 2k + 1 end in slice k. The core flops are cut into
# the four columns by x, and each column's flops into the upper and lower
# slice's shares by y. Chain 16 holds the APB flops alone.
proc scan_flops_of {clock} {
  set insts {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend insts $inst }
  }
  return $insts
}

proc by_location {insts index} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $index] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc cut {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

set core_flops [scan_flops_of core_clk]
set apb_flops [scan_flops_of apb_pclk]
set column 0
foreach column_flops [cut [by_location $core_flops 0] 4] {
  lassign [cut [by_location $column_flops 1] 2] lower upper
  foreach {slice half} [list [expr {$column + 4}] $lower $column $upper] {
    set part 0
    foreach share [cut [by_location $half 0] 2] {
      set chain [expr {2 * $slice + $part}]
      set elements [lmap inst [serpentine $share $scan_columns] {list $inst SI QN}]
      set sink [[$block findInst u_slice_$slice] findITerm "scan_in\[$part\]"]
      set net [$sink getNet]
      $sink disconnect
      $sink connect [link_elements $block $net $elements]
      puts "scan chain $chain: [llength $elements] top flops, then slice $slice chain $part"
      incr part
    }
  }
  incr column
}

# A chain may not end on a synchronizer's first stage, so the last flop that
# is none moves to the end.
set ordered [serpentine $apb_flops $scan_columns]
set index [expr {[llength $ordered] - 1}]
while {$index > 0 && [string match *first_stage* [[lindex $ordered $index] getName]]} {
  incr index -1
}
set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
stitch_chain $block "scan_in\[16\]" "scan_out\[16\]" [lmap inst $ordered {list $inst SI QN}]
puts "scan chain 16: [llength $ordered] APB flops, ending on [[lindex $ordered end] getName]"
