# feedthrough repeaters, fixed in the band once global placement is done: the
# bits in the order of their input pins' heights, spread evenly over the
# band's rows, and each middle repeater at half the width. The entry repeaters
# stand in a staircase from 2 um inside the west edge, the higher the pin the
# further east, so that the wires from the pins turn down into the band over
# the staircase's width without crossing. Packed within 6 um of the edge,
# they overflowed global route by 142 tracks in that corner (trial T110). The
# repeaters are kept from the resizer from here on.

# the first free place in a row from x on, stepping by step
proc free_x {row_y x width step} {
  upvar 1 taken taken
  while 1 {
    set clear 1
    if {[info exists taken($row_y)]} {
      foreach span $taken($row_y) {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lappend taken($row_y) [list $x [expr {$x + $width}]]
      return $x
    }
    set x [expr {$x + $step}]
  }
}

proc place_fixed_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set region [$block findRegion feedthrough_band]
  set band [lindex [$region getBoundaries] 0]

  # each bit's input pin and its two repeaters. Buffers that timing-driven
  # placement put on the bit's path go again.
  set bits {}
  set repeaters {}
  set extra {}
  foreach port [get_ports {ft_in[*] ft_ret_in}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set entry ""
    set middle ""
    set net [$bterm getNet]
    while {[llength [$net getBTerms]] < 2} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set next $inst
        }
      }
      if {$next eq ""} break
      switch -glob [$next getName] {
        feedthrough_entry_* { set entry $next }
        feedthrough_middle_* { set middle $next }
        default { lappend extra [$next getName] }
      }
      set net [[$next findITerm Y] getNet]
    }
    if {$entry eq "" || $middle eq ""} {
      error "feedthrough [get_full_name $port]: no entry and middle repeater on its path"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend bits [list [$box yMin] [$box xMin] $entry $middle]
    lappend repeaters [$entry getName] [$middle getName]
  }
  if {[llength $extra] > 0} {
    remove_buffers {*}$extra
  }
  puts "feedthrough paths: [llength $extra] placement buffers removed"
  set bits [lsort -integer -index 0 $bits]
  set count [llength $bits]

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= [$band yMin] && $y < [$band yMax]} {
      lappend rows [list $y [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # what the taps and end caps take in the band's rows
  array set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  set middle_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) / 2 / $site) * $site}]
  set inset [expr {round(2.0 * $dbu / $site) * $site}]
  set spread [expr {$::feedthrough_entry_spread * $dbu}]
  set i 0
  foreach bit $bits {
    lassign $bit pin_y pin_x entry middle
    lassign [lindex $rows [expr {$i * [llength $rows] / $count}]] row_y orient
    set width [[$entry getMaster] getWidth]
    if {$pin_x <= [$core xMin]} {
      set step [expr {round(($i * $spread / max($count - 1, 1)) / $site) * $site}]
      set entry_x [free_x $row_y [expr {[$core xMin] + $inset + $step}] $width $site]
    } else {
      set start [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $inset - $width) / $site) * $site}]
      set entry_x [free_x $row_y $start $width [expr {-$site}]]
    }
    set middle_x_free [free_x $row_y $middle_x $width $site]
    foreach inst [list $entry $middle] x [list $entry_x $middle_x_free] {
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
    }
    incr i
  }
  set_dont_touch [get_cells $repeaters]
  puts "feedthrough repeaters: $count bits fixed in [llength $rows] band rows"
}
