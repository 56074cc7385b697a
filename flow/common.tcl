source flow/asap7.tcl

set level $::env(LEVEL)
set out build/$level
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
  foreach partition $::partitions {
    read_lef build/$partition/$partition.lef
  }
}

# slow for setup, fast for hold, typical for the partitions' power views, and
# the SRAMs' typical view in all three, which the SDC derates
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [cell_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::macros {
      read_liberty -corner $corner [macro_lib $macro $corner]
    }
    foreach partition $::partitions {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}

# every get_* in the SDC must match something
proc read_constraints {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc constraints/$::level.sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error "constraints/$::level.sdc: $message"
  }
}

proc picture_lefs {} {
  set lefs [concat [list $::tech_lef] $::cell_lefs]
  foreach macro $::macros {
    lappend lefs [macro_lef $macro]
  }
  foreach partition $::partitions {
    lappend lefs build/$partition/$partition.lef
  }
  return $lefs
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # the platform's clock figure is an average over layers, and the trunks run on M5
  set_wire_rc -clock -layer M5
}

proc load_stage {odb} {
  read_db $odb
  read_corners
  read_constraints
  set_parasitics
}

proc write_stage {name} {
  write_db $::out/$name.odb
}

# fails on a supply pin left open, so no later stage sees a floating cell
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# fails on a macro outside the core or on another macro, and on a memory off
# the site grid, while partitions stand on the 0.192 um track grid instead
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    set site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set row_dbu [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
    set memory [expr {[[$inst getMaster] getName] in $::kit_macros}]
    if {$memory && (([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0)} {
      error "macro $name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# fails on an endpoint that no constraint reaches, though a level may name the
# endpoints that only its unstitched scan chains leave open
proc check_constrained {} {
  set report $::out/reports/unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set open {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
      continue
    }
    set waived 0
    foreach pattern $::unstitched_endpoints {
      if {[string match $pattern $name]} {
        set waived 1
      }
    }
    if {!$waived} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    puts [join $open \n]
    error "timing setup is incomplete, see $report"
  }
}

# area of a union of rectangles {x0 y0 x1 y1}, by a sweep across y
proc union_area {rects} {
  set edges [lsort -real -unique [concat [lmap rect $rects {lindex $rect 1}] [lmap rect $rects {lindex $rect 3}]]]
  set area 0.0
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans [lsort -real -index 0 [lmap rect $rects {
      if {[lindex $rect 1] > $y0 || [lindex $rect 3] < $y1} continue
      list [lindex $rect 0] [lindex $rect 2]
    }]]
    set covered 0.0
    set reach -1e9
    foreach span $spans {
      lassign $span x0 x1
      set x0 [expr {max($x0, $reach)}]
      if {$x1 > $x0} {
        set covered [expr {$covered + $x1 - $x0}]
        set reach $x1
      }
    }
    set area [expr {$area + $covered * ($y1 - $y0)}]
  }
  return $area
}

# standard cells without taps over the core less macros with their halos,
# hard blockages and exclusive regions, as the floorplan targets count it
proc level_utilization {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  set cells 0.0
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend taken [list [expr {[$box xMin] / $dbu - $::macro_halo}] [expr {[$box yMin] / $dbu - $::macro_halo}] \
        [expr {[$box xMax] / $dbu + $::macro_halo}] [expr {[$box yMax] / $dbu + $::macro_halo}]]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend taken [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set clipped [lmap rect $taken {
    lassign $rect x0 y0 x1 y1
    list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
  }]
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $clipped]}]
  return [expr {100.0 * $cells / $free}]
}
