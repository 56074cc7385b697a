# port registers at their pins: the register that a listed input feeds through
# its port buffer, or that drives a listed output through its port buffer, is
# placed in the rows next to its pin before global placement and held there
# while the placer works around it, at most a depth from the edge and about a
# pitch from the next port register. On the slice's placement of R25 the store
# registers stood a median 26 um and the put registers 22 um (up to 121 um)
# from their pins, and the store inputs' hold buffers then detoured at SS.

proc port_register_of {bterm} {
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach load [[$out getNet] getITerms] {
              if {[$load isInputSignal] && [[$load getInst] getMaster] ne "NULL" \
                  && [string match SDF* [[[$load getInst] getMaster] getName]] \
                  && [[$load getMTerm] getName] eq "D"} {
                lappend found [$load getInst]
              }
            }
          }
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set drivers {}
        foreach other [$input getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
        }
        # the scan input that the swap ties to the flop's own output does not count
        set loads 0
        foreach other [$input getITerms] {
          if {![$other isOutputSignal] && [$other getInst] ni $drivers} { incr loads }
        }
        # a register that also feeds other logic keeps its place among that logic
        if {[llength $drivers] == 1 && $loads == 1 && [string match SDF* [[[lindex $drivers 0] getMaster] getName]]} {
          lappend found [lindex $drivers 0]
        }
      }
    }
  }
  return $found
}

# occupied spans of each row: placed cells, exclusive regions, hard blockages
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set b [$inst getBBox]
      lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach b [$region getBoundaries] {
        lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set b [$blockage getBBox]
      lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set taken [dict create]
  foreach r $rows {
    lassign $r row x0 y0 x1 y1
    set spans {}
    foreach o $obstacles {
      lassign $o ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
        lappend spans [list $ox0 $ox1]
      }
    }
    dict set taken $row $spans
  }
  return [list $rows $taken]
}

# whether a cell of this width fits at x in a row, one site apart from every
# neighbour
proc slot_clear {spans x width site_w} {
  foreach s $spans {
    lassign $s sx0 sx1
    if {$sx0 < $x + $width + $site_w && $x - $site_w < $sx1} {
      return 0
    }
  }
  return 1
}

proc place_port_registers {patterns max_depth_um {pitch_um 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set site_w [expr {round($::site_width * $dbu)}]
  set depth [expr {round($max_depth_um * $dbu)}]
  lassign [row_occupancy] rows taken

  set requests {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set pin [lindex [$bterm getBPins] 0]
    set b [$pin getBBox]
    set px [expr {([$b xMin] + [$b xMax]) / 2}]
    set py [expr {([$b yMin] + [$b yMax]) / 2}]
    foreach reg [port_register_of $bterm] {
      if {[$reg isPlaced]} continue
      lappend requests [list $reg $px $py]
    }
  }

  set placed 0
  set missed {}
  foreach request [lsort -integer -index 2 $requests] {
    lassign $request reg px py
    if {[$reg isPlaced]} continue
    set width [[$reg getMaster] getWidth]
    set west [expr {$px < $mid_x}]
    # rows by distance from the pin, among the row segments that reach the
    # pin's edge: R60 took the first row by height alone, and put both
    # registers at the east end of a segment 140 um from their pins
    set reaching {}
    foreach r $rows {
      lassign $r row x0 y0 x1 y1
      if {($west && $x0 <= $px + $depth) || (!$west && $x1 >= $px - $depth)} {
        lappend reaching $r
      }
    }
    set order [lsort -integer -index 0 [lmap r $reaching {
      lassign $r row x0 y0 x1 y1
      list [expr {abs(($y0 + $y1) / 2 - $py)}] $r
    }]]
    set done 0
    foreach entry $order {
      lassign [lindex $entry 1] row x0 y0 x1 y1
      if {[lindex $entry 0] > $depth + 30 * $dbu} break
      set spans [dict get $taken $row]
      # slots from the edge inwards, one site apart from every neighbour
      set step $site_w
      if {$west} {
        set x [expr {$x0 + $site_w}]
        set limit [expr {$x0 + $depth}]
      } else {
        set x [expr {$x1 - $site_w - $width}]
        set limit [expr {$x1 - $depth}]
      }
      while {($west && $x + $width <= $limit) || (!$west && $x >= $limit)} {
        set clear 1
        foreach s $spans {
          lassign $s sx0 sx1
          if {$sx0 < $x + $width + $site_w && $x - $site_w < $sx1} {
            set clear 0
            set x [expr {$west ? $x0 + (($sx1 + $site_w - $x0 + $site_w - 1) / $site_w) * $site_w \
              : $x0 + (($sx0 - $site_w - $width - $x0) / $site_w) * $site_w}]
            break
          }
        }
        if {$clear} {
          $reg setOrient [$row getOrient]
          $reg setLocation $x $y0
          $reg setPlacementStatus FIRM
          # the span that the next port register keeps clear of, so that
          # they stand about one pitch apart
          set pad [expr {max(0, (round($pitch_um * $dbu) - $width) / 2)}]
          dict lappend taken $row [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
          incr placed
          set done 1
          break
        }
      }
      if {$done} break
    }
    if {!$done} {
      lappend missed [$reg getName]
    }
  }
  puts "port registers: $placed placed at their pins, [llength $missed] without a slot"
  if {[llength $missed] > 0} {
    puts "  without a slot: [lrange $missed 0 9]"
  }
  return $placed
}

proc release_port_registers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# named registers moved to a point (um) after global placement, for the
# detailed placer to legalize: items of {instance pattern, x, y}. Held there
# during global placement instead, two such flops changed the placer's
# spreading, and global route overflowed by 2,530 tracks at the tracker's
# north-west corner against none without them.
proc move_registers_to {items} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach item $items {
    lassign $item pattern x_um y_um
    set matched 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      incr matched
      $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
    if {$matched == 0} {
      error "moved register $pattern matches no instance"
    }
  }
  puts "moved registers: $moved"
  return $moved
}
