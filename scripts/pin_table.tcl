suppress_message STA 1212

# SLICE PINS
# The slice's layout is read into a database of its own, beside the top's.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(PIN_SLICE_DB)
set slice_block [[$slice_db getChip] getBlock]
set dbu [$slice_block getDbUnitsPerMicron]
set south [[$slice_block getDieArea] yMin]
set pins {}
foreach bterm [$slice_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "[$bterm getName] has [llength $bpins] pin shapes"
  }
  set bpin [lindex $bpins 0]
  set box [$bpin getBBox]
  if {[$box yMin] != $south} {
    error "[$bterm getName] is not on the south edge"
  }
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}
set pins [lsort -real -index 3 $pins]
puts "pin table: [llength $pins] slice pins"

# REFERENCE EDGE
# Budgets count from the clock edge at the slice's registers, taken as the
# latest clock insertion of its view, since the top's tree brings the slice's
# latest registers into step with its own.
set file [open $::env(PIN_SLICE_LIB)]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
  error "$::env(PIN_SLICE_LIB) has no max_clock_tree_path arc"
}
puts "pin table: latest clock insertion of the view $insertion ps"

# TOP TIMING
# The top is timed as sign-off times it, with the parasitics read ahead of
# the constraints, at SS in the functional mode. A top that is not yet
# detailed-routed has no SPEF, and is timed on the estimate that its stage
# gives: the global route's guides after the route stage, the placement
# before. A placed top has no tree, so its clock stays ideal and each slice's
# clock pin is set early by the view's insertion, which puts the slice's
# registers on the top's edge, as the tree stage aligns them.
source $::env(PIN_VARS)
# The kit's list also names the slice's placement abstract, whose arcs leave
# out the slice's own tree, so only the routed view is read for it.
foreach lib $::env(WC_NLDM_LIB_FILES) {
  if {![string match srpe_slice*.lib [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $::env(PIN_SLICE_LIB)
read_db $::env(PIN_TOP_DB)
if {$::env(PIN_TOP_SPEF) ne ""} {
  read_spef $::env(PIN_TOP_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(PIN_TOP_ESTIMATE)
  puts "pin table: parasitics estimated from the $::env(PIN_TOP_ESTIMATE) of $::env(PIN_TOP_DB)"
}
set ideal_clock [expr {$::env(PIN_TOP_ESTIMATE) eq "placement" && $::env(PIN_TOP_SPEF) eq ""
                        && [info exists ::env(PIN_TOP_IDEAL)]}]
if {!$ideal_clock} {
  set ::clock_tree_built 1
}
foreach sdc $::env(PIN_SDC) {
  read_sdc $sdc
}
if {!$ideal_clock} {
  set_propagated_clock [all_clocks]
}

set copies {}
foreach cell [get_cells -filter "ref_name == srpe_slice" *] {
  lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != 8} {
  error "the top holds [llength $copies] slice copies, not 8"
}
if {$ideal_clock} {
  foreach copy $copies {
    set_clock_latency [expr {-$insertion}] [get_pins $copy/core_clk]
  }
  puts "pin table: ideal clocks, slice clock pins at -$insertion ps"
}

# BUDGETS
# An input's budget runs from the top's latest arrival at the pin to the
# capturing edge at the slice's registers, less uncertainty. An output's runs
# from the launching edge at the slice's registers to the latest time that the
# top's capture allows at the pin. The slice needs its view's setup or clock
# to output arc of it, counted from the same edge, and the rest is the top's
# slack. The copy with the least budget is kept.
set clock_pin core_clk
set rows {}
set untimed 0
foreach entry $pins {
  lassign $entry name direction layer x y
  set worst {}
  set constant 0
  foreach copy $copies {
    set pin [get_pins $copy/$name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pin -path_delay max]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {![$end is_check]} {
        error "the worst path to $copy/$name ends on no setup check"
      }
      set slack [expr {1e12 * [$end slack]}]
      set need [expr {1e12 * [$end margin] + $insertion}]
    } else {
      # The points of a found path were read back as freed memory, so an
      # output is read from its pin's own arrival and slack instead, on the
      # edge with the least slack.
      set slack INF
      foreach transition {rise fall} {
        set edge_slack [get_property $pin slack_max_$transition]
        if {$edge_slack ne "INF" && ($slack eq "INF" || $edge_slack < $slack)} {
          set slack $edge_slack
          set arrival [get_property $pin arrival_max_$transition]
        }
      }
      if {$slack eq "INF"} continue
      if {$ideal_clock} {
        set launch [expr {-$insertion}]
      } else {
        set launch [get_property [get_pins $copy/$clock_pin] arrival_max_rise]
      }
      set need [expr {$arrival - $launch - $insertion}]
    }
    set budget [expr {$need + $slack}]
    if {![llength $worst] || $budget < [lindex $worst 0]} {
      set worst [list $budget $need $slack $copy]
    }
  }

  set note ""
  if {[llength $worst]} {
    lassign $worst budget need slack copy
    set timing [list [format %.1f $budget] [format %.1f $need] [format %.1f $slack] $copy]
  } else {
    set timing [list "" "" "" ""]
    incr untimed
    set pin [get_pins [lindex $copies 0]/$name]
    if {[sta::is_clock $pin]} {
      set note "clock"
    } elseif {$constant == [llength $copies]} {
      set note "constant in the functional mode"
    } else {
      set arcs 0
      foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
        if {[$edge role] ne "wire"} { incr arcs }
      }
      set note [expr {$arcs ? "unconstrained" : "no arc in the slice view"}]
    }
  }
  lappend rows [list $name $direction $layer [format %.3f $x] [format %.3f $y] {*}$timing $note]
}

# TABLE
set file [open $::env(PIN_TABLE) w]
puts $file "# Generated by make pin-table from $::env(PIN_SOURCE). Do not edit."
puts $file "order,pin,direction,layer,x_um,y_um,budget_ps,slice_needs_ps,slack_ps,worst_copy,note"
set order 0
foreach row $rows {
  puts $file [join [list [incr order] {*}$row] ","]
}
close $file
puts "pin table: [llength $rows] pins, $untimed untimed, written to $::env(PIN_TABLE)"
