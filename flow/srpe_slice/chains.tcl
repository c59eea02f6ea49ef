# The flops are cut into vertical bands by x, one chain each. Every chain walks
# its band in an even number of columns, so it starts and ends in the south
# band near the pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set insts {}
  foreach item [lrange $flops $first $last] {
    lappend insts [lindex $item 1]
  }
  # The chain starts on the first flop of the ungated tree. A flop behind a
  # clock gate sees the edge late at FF, and from scan_in its scan input then
  # had no delay that met both the functional setup and the shift hold
  # (S27: -9.9 ps of setup into input buffer bank 2).
  set order [serpentine $insts $scan_columns]
  set clock_net [[$block findBTerm core_clk] getNet]
  set head [lsearch -exact [lmap inst $order {expr {[[$inst findITerm CLK] getNet] eq $clock_net}}] 1]
  if {$head < 0} {
    error "scan chain $chain has no flop on the ungated clock"
  }
  set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  set elements {}
  foreach inst $order {
    lappend elements [list $inst SI QN]
  }
  stitch_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
  puts "scan chain $chain: [llength $elements] flops"
}
