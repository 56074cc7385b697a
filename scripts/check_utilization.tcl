set level $::env(LEVEL)
set layout $::env(LAYOUT)
# the flow's common procs read the thread count from the environment
set ::env(NUM_THREADS) 1
source flow/common.tcl

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_views
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$layout holds no block"
}
if {[$block getName] ne $level} {
  error "$layout holds [$block getName], not $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

# cells, and the areas that no cell may take
set cell_area 0.0
set cells 0
set skipped 0
set taken {}
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    lappend taken [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  } elseif {![$master isCore]} {
    error "[$inst getName] is a [$master getType] cell, which this check does not count"
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr skipped
  } else {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr blockages
    lappend taken [microns [$blockage getBBox]]
  }
}
set regions 0
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      incr regions
      lappend taken [microns $box]
    }
  }
}

lassign [microns [$block getCoreArea]] cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set clipped [lmap rect $taken {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, $cx0)}]
  set y0 [expr {max($y0, $cy0)}]
  set x1 [expr {min($x1, $cx1)}]
  set y1 [expr {min($y1, $cy1)}]
  if {$x1 <= $x0 || $y1 <= $y0} continue
  list $x0 $y0 $x1 $y1
}]
set blocked_area [union_area $clipped]
set free_area [expr {$core_area - $blocked_area}]
if {$free_area <= 0} {
  error "the core of $level has no free area"
}
set measured_pct [expr {100.0 * $cell_area / $free_area}]

puts [format "cells %d, %.1f um2 (%d taps, fill and decap left out)" $cells $cell_area $skipped]
puts [format "core %.1f um2" $core_area]
puts [format "blocked %.1f um2 (%d macros or partitions with %.1f um halos, %d hard blockages, %d exclusive region boxes)" \
  $blocked_area $blocks $macro_halo $blockages $regions]
puts [format "free %.1f um2" $free_area]

# only a partition's settings give a starting utilization, because the top
# region is sized by its wiring
if {[info exists utilization]} {
  set start [format "start %.0f %%" [expr {100.0 * $utilization}]]
} else {
  set start "no starting figure"
}
set ceiling_pct 70.0
puts [format "utilization %.1f %% (%s, ceiling %.0f %%)" $measured_pct $start $ceiling_pct]

if {$measured_pct > $ceiling_pct} {
  puts [format "FAIL utilization/%s: %.1f %% is above the %.0f %% ceiling" $level $measured_pct $ceiling_pct]
} else {
  puts "PASS utilization/$level"
}
