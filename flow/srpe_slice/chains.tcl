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
  set elements {}
  foreach inst [serpentine $insts $scan_columns] {
    lappend elements [list $inst SI QN]
  }
  stitch_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
  puts "scan chain $chain: [llength $elements] flops"
}
