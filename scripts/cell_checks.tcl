# Usage: CHECK_LEVEL=srpe_slice|srpe openroad -no_init -exit scripts/cell_checks.tcl,
# with CHECK_DB (default the slice's build/srpe_slice/close.odb or the top's
# build/srpe/patch.odb) and, for the top, CHECK_SLICE_DB
# (default build/srpe_slice/close.odb).
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# CELL CLASSES
# Fillers and decaps are CORE SPACER in the kit's LEF, taps CORE WELLTAP, and
# SRAMs and hardened slices BLOCK. Every other CORE class is a standard cell.
proc cell_class {master} {
  set type [$master getType]
  if {$type eq "BLOCK" || [string match BLOCK_* $type]} { return macro }
  if {$type eq "CORE_SPACER"} { return filler }
  if {$type eq "CORE_WELLTAP"} { return tap }
  if {[string match CORE* $type]} { return cell }
  return other
}

# Hold repair names each buffer it inserts hold<N>. A buffer master is asked
# for as well, so that a design instance that happens to match is not counted.
proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc tally {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tally [dict create cells 0 slvt 0 hold 0 taps 0 fillers 0 unplaced 0 cell_area 0.0 hold_area 0.0 \
    tap_area 0.0 sram_area 0.0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [cell_class $master] {
      cell {
        dict incr tally cells
        dict set tally cell_area [expr {[dict get $tally cell_area] + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr tally slvt }
        if {[is_hold_buffer $inst]} {
          dict incr tally hold
          dict set tally hold_area [expr {[dict get $tally hold_area] + $area}]
        }
        if {![$inst isPlaced]} { dict incr tally unplaced }
      }
      tap {
        dict incr tally taps
        dict set tally tap_area [expr {[dict get $tally tap_area] + $area}]
      }
      filler {
        dict incr tally fillers
      }
      macro {
        dict lappend tally blocks [$master getName]
        if {[string match fakeram* [$master getName]]} {
          dict set tally sram_area [expr {[dict get $tally sram_area] + $area}]
        }
      }
    }
  }
  return $tally
}

proc open_block {file} {
  if {![file exists $file]} {
    error "database $file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "database $file holds no block"
  }
  return $block
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  if {$level ni {srpe_slice srpe}} {
    error "CHECK_LEVEL is $level, not srpe_slice or srpe"
  }
  set database build/$level/[dict get {srpe_slice close srpe patch} $level].odb
  if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
  set block [open_block $database]
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
  }
  puts "database $database"
  set tally [tally $block]
  set cells [dict get $tally cells]
  if {$cells == 0} {
    error "$database has no standard cells"
  }
  if {[dict get $tally unplaced]} {
    fail "[dict get $tally unplaced] standard cells are not placed"
  }

  # SLVT SHARE
  set slvt [expr {100.0 * [dict get $tally slvt] / $cells}]
  figure $level.cells $cells
  figure $level.slvt_cells [dict get $tally slvt]
  figure $level.slvt_pct [format %.2f $slvt]
  if {$slvt > 32.0} {
    fail [format "SLVT is %.2f%% of the cells, above 32%%" $slvt]
  }

  # HOLD BUFFERS
  set hold [expr {100.0 * [dict get $tally hold_area] / [dict get $tally cell_area]}]
  figure $level.cell_area_um2 [format %.2f [dict get $tally cell_area]]
  figure $level.hold_buffers [dict get $tally hold]
  figure $level.hold_area_um2 [format %.2f [dict get $tally hold_area]]
  figure $level.hold_area_pct [format %.2f $hold]
  if {$hold >= 8.0} {
    fail [format "hold buffers are %.2f%% of the cell area, not under 8%%" $hold]
  }
  figure $level.taps [dict get $tally taps]
  figure $level.fillers [dict get $tally fillers]

  # UTILIZATION
  # The specification sets 56% for the slice. The band of 53% to 59% allows
  # for the repairs after placement and no more.
  if {$level eq "srpe_slice"} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $tally cell_area] + [dict get $tally tap_area] + [dict get $tally sram_area]}]
    set utilization [expr {100.0 * $used / $core_area}]
    figure $level.core_area_um2 [format %.2f $core_area]
    figure $level.sram_area_um2 [format %.2f [dict get $tally sram_area]]
    figure $level.utilization_pct [format %.2f $utilization]
    if {$utilization < 53.0 || $utilization > 59.0} {
      fail [format "utilization is %.2f%%, outside 53%% to 59%%" $utilization]
    }
  }

  # WHOLE ENGINE
  # The top's own cells and those of every slice copy, without taps and
  # fillers.
  if {$level eq "srpe"} {
    set slice_database build/srpe_slice/close.odb
    if {[info exists ::env(CHECK_SLICE_DB)]} { set slice_database $::env(CHECK_SLICE_DB) }
    set slice_block [open_block $slice_database]
    if {[$slice_block getName] ne "srpe_slice"} {
      error "$slice_database holds [$slice_block getName], not srpe_slice"
    }
    puts "slice database $slice_database"
    set slice_cells [dict get [tally $slice_block] cells]
    set copies [llength [lsearch -all -exact [dict get $tally blocks] srpe_slice]]
    if {$copies != 8} {
      fail "the top holds $copies copies of srpe_slice, not 8"
    }
    set total [expr {$cells + $copies * $slice_cells}]
    figure srpe_slice.cells $slice_cells
    figure engine.slice_copies $copies
    figure engine.cells $total
    # The corrected planned size, about 357,000 closed cells, within 10%.
    if {$total < 321000 || $total > 393000} {
      fail "the engine has $total placed cells, outside 321,000 to 393,000"
    }
  }
} message]} {
  puts "ERROR $message"
  exit 2
}

if {$failures} {
  puts "CELL CHECKS FAILED ($failures)"
  exit 1
}
puts "CELL CHECKS PASSED"
