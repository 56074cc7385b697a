set level $::env(LEVEL)
set layout $::env(LAYOUT)
set targets_file scripts/floorplan_targets.tsv
if {[info exists ::env(TARGETS)]} {
  set targets_file $::env(TARGETS)
}

source flow/asap7.tcl
source flow/$level/settings.tcl

# targets of this level
set targets [dict create]
set channel [open $targets_file]
gets $channel
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] row_level name value
  if {$row_level eq $level} {
    dict set targets $name $value
  }
}
close $channel
if {![dict size $targets]} {
  error "$targets_file has no targets for $level"
}

# misses that signoff/pending lists, one key and its reason a line
set pending [dict create]
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  while {[gets $channel line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "floorplan/$level/*" $key]} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $channel
}

# layout, a DEF with the flow's views
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach partition $partitions {
    read_lef build/$partition/$partition.lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
set opened 0

proc result {name ok detail} {
  set key floorplan/$::level/$name
  if {$ok && [dict exists $::pending $key]} {
    puts "FAIL $name: $detail, yet signoff/pending still lists $key"
    incr ::failed
  } elseif {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } elseif {[dict exists $::pending $key]} {
    puts "OPEN $name: $detail (pending: [dict get $::pending $key])"
    incr ::opened
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc some {items} {
  if {[llength $items] > 6} {
    return "[join [lrange $items 0 5] {, }] and [expr {[llength $items] - 6}] more"
  }
  return [join $items {, }]
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# rectangles are {x0 y0 x1 y1} in database units
proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc grow {rect margin} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc clip {rect bound} {
  lassign $rect x0 y0 x1 y1
  lassign $bound u0 v0 u1 v1
  list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]
}

proc area {rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x1 > $x0 && $y1 > $y0 ? ($x1 - $x0) * ($y1 - $y0) : 0}
}

# area of a union, by cutting the plane at every edge
proc union_area {rects} {
  set xs {}
  set ys {}
  set kept {}
  foreach rect $rects {
    if {[area $rect] > 0} {
      lassign $rect x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
      lappend kept $rect
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set total 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach rect $kept {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
          incr total [expr {($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $total
}

# placeable area inside a rectangle: rows less keep-outs, taken row by row
proc open_area {rect} {
  set total 0
  foreach row $::rows {
    lassign [clip $row $rect] x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    set middle [expr {($y0 + $y1) / 2}]
    set cuts {}
    foreach keepout $::keepouts {
      lassign $keepout u0 v0 u1 v1
      if {$v0 <= $middle && $middle < $v1 && $u1 > $x0 && $u0 < $x1} {
        lappend cuts [list [expr {max($u0, $x0)}] [expr {min($u1, $x1)}]]
      }
    }
    set open [expr {$x1 - $x0}]
    set reach $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut u0 u1
      if {$u1 > $reach} {
        incr open [expr {-($u1 - max($u0, $reach))}]
        set reach $u1
      }
    }
    incr total [expr {$open * ($y1 - $y0)}]
  }
  return $total
}

proc overlaps {a b} {
  expr {[area [clip $a $b]] > 0}
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]

# macros, halos and placement blockages
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set macro_boxes {}
set keepouts {}
foreach inst $macro_insts {
  set rect [box [$inst getBBox]]
  lappend macro_boxes $rect
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $rect x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
      [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box [$blockage getBBox]]
}
set keepouts [concat $keepouts $blockages $macro_boxes]
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}

# macro count
if {[dict exists $targets macros]} {
  set wanted [dict get $targets macros]
  set found [dict create]
  foreach inst $macro_insts {
    dict incr found [[$inst getMaster] getName]
  }
  set wrong {}
  foreach name [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    set want [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$want != $have} {
      lappend wrong "$have $name (target $want)"
    }
  }
  result macros [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [some $wrong] : "[llength $macro_insts] as in the table"}]
}

# feedthrough band: an exclusive region or a blockage along the whole south
# edge of the core
set band {}
set band_groups {}
lassign $core c0 d0 c1 d1
set candidates {}
foreach region [$block getRegions] {
  foreach shape [$region getBoundaries] {
    lappend candidates [box $shape] $region
  }
}
foreach rect $blockages {
  lappend candidates $rect NULL
}
foreach {rect region} $candidates {
  lassign $rect x0 y0 x1 y1
  if {$y0 <= $d0 && $x0 <= $c0 && $x1 >= $c1 && ($band eq "" || $y1 > [lindex $band 3])} {
    set band [clip $rect $core]
    set band_groups {}
    if {$region ne "NULL"} {
      set band_groups [$region getGroups]
    }
  }
}

# utilization, cell area over the core less macros, halos, the band and
# blockages. The band's repeaters stand on area that the figure leaves out, so
# they are left out of the cells too.
if {[dict exists $targets utilization_pct]} {
  lassign [dict get $targets utilization_pct] target tolerance
  set band_members [dict create]
  foreach group $band_groups {
    foreach inst [$group getInsts] {
      dict set band_members [$inst getName] 1
    }
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    if {[dict exists $band_members [$inst getName]]} {
      continue
    }
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set taken {}
  set halo [expr {round([dict get $targets halo_um] * $dbu)}]
  foreach rect $macro_boxes {
    lappend taken [clip [grow $rect $halo] $core]
  }
  foreach rect [concat $blockages [list $band]] {
    if {[llength $rect]} {
      lappend taken [clip $rect $core]
    }
  }
  set free [expr {[area $core] - [union_area $taken]}]
  if {$free <= 0} {
    result utilization 0 "nothing of the core is left for cells"
  } else {
    set percent [expr {100.0 * $cell_area / $free}]
    result utilization [expr {abs($percent - $target) <= $tolerance}] \
      [format "%.1f%% (target %s +- %s), %.0f um2 of cells on %.0f um2" \
      $percent $target $tolerance [expr {double($cell_area) / $dbu / $dbu}] [expr {double($free) / $dbu / $dbu}]]
  }
}

# macro orientation and keep-outs
if {[dict exists $targets macro_orientations]} {
  set allowed [dict get $targets macro_orientations]
  set wrong {}
  foreach inst $macro_insts {
    if {[$inst getOrient] ni $allowed} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "not in {$allowed}: [some $wrong]" : "every macro in {$allowed}"}]
}

if {[dict exists $targets halo_um]} {
  set halo [expr {round([dict get $targets halo_um] * $dbu)}]
  set bare {}
  foreach inst $macro_insts rect $macro_boxes {
    set ring [clip [grow $rect $halo] $core]
    if {[open_area $ring] > 0} {
      lappend bare [$inst getName]
    }
  }
  result halos [expr {![llength $bare]}] [expr {[llength $bare] ? \
    "no full [dict get $targets halo_um] um keep-out around [some $bare]" : \
    "[dict get $targets halo_um] um around every macro"}]
}

# the edge that holds a macro's signal pins
proc pin_edge {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box [$iterm getBBox]] u0 v0 u1 v1
    if {$u0 <= $x0} {
      lappend edges west
    } elseif {$u1 >= $x1} {
      lappend edges east
    } elseif {$v0 <= $y0} {
      lappend edges south
    } elseif {$v1 >= $y1} {
      lappend edges north
    } else {
      lappend edges inside
    }
  }
  set edges [lsort -unique $edges]
  expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed"}
}

# the strip of a given width outside one side of a rectangle
proc strip {rect side width} {
  lassign $rect x0 y0 x1 y1
  switch $side {
    west {list [expr {$x0 - $width}] $y0 $x0 $y1}
    east {list $x1 $y0 [expr {$x1 + $width}] $y1}
    south {list $x0 [expr {$y0 - $width}] $x1 $y0}
    north {list $x0 $y1 $x1 [expr {$y1 + $width}]}
  }
}

# distance from a side of a rectangle to the nearest macro or core edge facing it
proc gap {rect side others core} {
  lassign $rect x0 y0 x1 y1
  lassign $core c0 d0 c1 d1
  set nearest [dict get [list west [expr {$x0 - $c0}] east [expr {$c1 - $x1}] \
    south [expr {$y0 - $d0}] north [expr {$d1 - $y1}]] $side]
  foreach other $others {
    if {$other eq $rect} {
      continue
    }
    lassign $other u0 v0 u1 v1
    set across [expr {$side in {west east} ? min($y1, $v1) - max($y0, $v0) : min($x1, $u1) - max($x0, $u0)}]
    if {$across <= 0} {
      continue
    }
    set distance [dict get [list west [expr {$x0 - $u1}] east [expr {$u0 - $x1}] \
      south [expr {$y0 - $v1}] north [expr {$v0 - $y1}]] $side]
    if {$distance >= 0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

if {[dict exists $targets pin_channel_um]} {
  set width [expr {round([dict get $targets pin_channel_um] * $dbu)}]
  set cramped {}
  set unblocked {}
  set unmirrored {}
  foreach inst $macro_insts rect $macro_boxes {
    set name [$inst getName]
    set edge [pin_edge $inst]
    if {$edge ni {west east south north}} {
      lappend cramped "$name (pins on $edge edges)"
      continue
    }

    # pins face an open channel
    set room [gap $rect $edge $macro_boxes $core]
    if {$room < $width} {
      lappend cramped "$name ($edge, [um $room] um)"
    }

    # other sides: a gap too narrow for a pin channel is blocked
    foreach side {west east south north} {
      if {$side eq $edge} {
        continue
      }
      set room [gap $rect $side $macro_boxes $core]
      if {$room > 0 && $room < $width && [open_area [strip $rect $side $room]] > 0} {
        lappend unblocked "$name $side ([um $room] um)"
      }
    }

    # the next macro to the east is mirrored
    set next {}
    set next_x {}
    lassign $rect x0 y0 x1 y1
    foreach other $macro_insts other_rect $macro_boxes {
      lassign $other_rect u0 v0 u1 v1
      if {$u0 >= $x1 && min($y1, $v1) > max($y0, $v0) && ($next_x eq "" || $u0 < $next_x)} {
        set next $other
        set next_x $u0
      }
    }
    if {$next ne "" && [pin_edge $next] eq $edge} {
      lappend unmirrored "$name and [$next getName]"
    }
  }
  result pin_channels [expr {![llength $cramped]}] [expr {[llength $cramped] ? \
    "pin edges with less than [dict get $targets pin_channel_um] um of open channel: [some $cramped]" : \
    "every pin edge faces [dict get $targets pin_channel_um] um or more"}]
  result blocked_gaps [expr {![llength $unblocked]}] [expr {[llength $unblocked] ? \
    "narrow gaps left open: [some $unblocked]" : "every gap narrower than a pin channel is blocked"}]
  result macro_mirroring [expr {![llength $unmirrored]}] [expr {[llength $unmirrored] ? \
    "neighbours in a row not mirrored: [some $unmirrored]" : "neighbours in every row are mirrored"}]
}

# the band holds no macro and no cell but its own repeaters and taps
if {[dict exists $targets band_um]} {
  lassign [dict get $targets band_um] target tolerance
  if {![llength $band]} {
    result band 0 "no region or blockage runs along the south edge of the core"
  } else {
    set height [expr {double([lindex $band 3] - [lindex $band 1]) / $dbu}]
    set crossing {}
    foreach inst $macro_insts rect $macro_boxes {
      if {[overlaps $rect $band]} {
        lappend crossing [$inst getName]
      }
    }
    set members [dict create]
    foreach group $band_groups {
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
    }
    set strangers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
        continue
      }
      if {[overlaps [box [$inst getBBox]] $band] && ![dict exists $members [$inst getName]]} {
        lappend strangers [$inst getName]
      }
    }
    result band [expr {abs($height - $target) <= $tolerance && ![llength $crossing] && ![llength $strangers]}] [format \
      "%.2f um tall (target %s +- %s), %d macros and %d other cells in it%s" $height $target $tolerance \
      [llength $crossing] [llength $strangers] [expr {[llength $strangers] ? ": [some $strangers]" : ""}]]
  }
}

# partitions at the top
if {[dict exists $targets placed_orientations]} {
  set wrong {}
  dict for {name orient} [dict get $targets placed_orientations] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient] (target $orient)"
    }
  }
  result partition_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [some $wrong] : [dict get $targets placed_orientations]}]
}

if {[dict exists $targets channel_max_um]} {
  set limit [expr {round([dict get $targets channel_max_um] * $dbu)}]
  set wide {}
  foreach inst $macro_insts rect $macro_boxes {
    foreach side {east north} {
      set room [gap $rect $side $macro_boxes $core]
      set facing [gap $rect $side $macro_boxes [grow $core [expr {100000 * $dbu}]]]
      if {$facing == $room && $room > $limit} {
        lappend wide "[$inst getName] $side ([um $room] um)"
      }
    }
  }
  result channels [expr {![llength $wide]}] [expr {[llength $wide] ? \
    "channels wider than [dict get $targets channel_max_um] um: [some $wide]" : \
    "every channel between partitions is [dict get $targets channel_max_um] um or less"}]
}

# pin sides and layers
proc port_side {bterm} {
  global die
  lassign $die x0 y0 x1 y1
  set tolerance [expr {$::dbu / 2}]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] u0 v0 u1 v1
      if {$u0 <= $x0 + $tolerance} {
        lappend sides west
      } elseif {$u1 >= $x1 - $tolerance} {
        lappend sides east
      } elseif {$v0 <= $y0 + $tolerance} {
        lappend sides south
      } elseif {$v1 >= $y1 - $tolerance} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  expr {[llength $sides] == 1 ? [lindex $sides 0] : [llength $sides] ? "mixed" : "unplaced"}
}

proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

set side_rows {}
dict for {name value} $targets {
  if {[string match pins_* $name]} {
    lappend side_rows [lrange [split $name _] 1 end] $value
  }
}
if {[llength $side_rows]} {
  set misplaced {}
  set mislayered {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set allowed {}
    foreach {sides patterns} $side_rows {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set allowed $sides
          break
        }
      }
      if {[llength $allowed]} {
        break
      }
    }
    set side [port_side $bterm]
    if {$side ni $allowed} {
      lappend misplaced "$name on $side"
      continue
    }
    if {[dict exists $targets pin_layers_$side]} {
      foreach layer [port_layers $bterm] {
        if {$layer ni [dict get $targets pin_layers_$side]} {
          lappend mislayered "$name on $layer"
        }
      }
    }
  }
  result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $count pins: [some $misplaced]" : "$count pins"}]
  result pin_layers [expr {![llength $mislayered]}] \
    [expr {[llength $mislayered] ? "[llength $mislayered] pins: [some $mislayered]" : "$count pins"}]
}

# no signal pin over a block unless it abuts the block's own pin on its net:
# a block obstructs the layers of the level's pins, so any other pin inside or
# against its outline can be reached only across it
if {[dict exists $targets pins_clear_of_blocks] && [dict get $targets pins_clear_of_blocks]} {
  set covered {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lassign [box $shape] u0 v0 u1 v1
        foreach inst $macro_insts rect $macro_boxes {
          lassign $rect x0 y0 x1 y1
          # against the outline counts too, because a pin on the die's edge
          # has no area in common with a block that ends on that edge
          if {!($u0 <= $x1 && $u1 >= $x0 && $v0 <= $y1 && $v1 >= $y0)} {
            continue
          }
          # a pin that abuts the block's own pin on its net is reached there
          set abutting 0
          set net [$bterm getNet]
          if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
              if {[$iterm getInst] ne $inst} {
                continue
              }
              lassign [box [$iterm getBBox]] p0 q0 p1 q1
              if {$u0 <= $p1 && $u1 >= $p0 && $v0 <= $q1 && $v1 >= $q0} {
                set abutting 1
              }
            }
          }
          if {!$abutting} {
            lappend covered "[$bterm getName] over [$inst getName]"
          }
        }
      }
    }
  }
  set covered [lsort -unique $covered]
  result pins_clear_of_blocks [expr {$count > 0 && ![llength $covered]}] [expr {[llength $covered] ? \
    "[llength $covered] pins: [some $covered]" : "$count pins, none over a block"}]
}

# east and west pins of a slice meet their neighbour's across the channel
proc height {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$shape yMin] + [$shape yMax]) / 2}] [[$shape getTechLayer] getName]
}

if {[dict exists $targets matched_heights]} {
  set pairs {}
  for {set bit 0} {$bit < 656} {incr bit} {
    lappend pairs "ft_out\[$bit\]" "in_beat\[$bit\]"
  }
  lappend pairs {ft_out[656]} in_signal {ft_out[657]} in_valid
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend pairs "ft_in\[$bit\]" "out_data\[$bit\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pairs "ft_in\[[expr {512 + $bit}]\]" "out_mask\[$bit\]"
  }
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend pairs "ft_in\[[expr {576 + $bit}]\]" "out_header\[$bit\]"
  }
  lappend pairs {ft_in[648]} out_valid {ft_in[649]} out_next_valid
  lappend pairs ft_ret_in in_ready ft_ret_out out_grant
  set apart {}
  foreach {one other} $pairs {
    set first [height $one]
    set second [height $other]
    if {![llength $first] || ![llength $second]} {
      lappend apart "$one or $other missing"
    } elseif {$first ne $second} {
      lappend apart "$one ($first) and $other ($second)"
    }
  }
  result matched_heights [expr {![llength $apart]}] [expr {[llength $apart] ? \
    "[llength $apart] of [expr {[llength $pairs] / 2}] pairs differ in height or layer: [some $apart]" : \
    "[expr {[llength $pairs] / 2}] pairs at equal heights and layers"}]
}

# scan chains, traced from each scan_in port through flops, buffers and partitions
proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

# the next stops of a chain on a net: flop SI pins, repeater inputs, partition scan inputs, scan outputs
# the chain's next stops beyond a net, looking through repeaters, since a
# flop's QN net also feeds its functional loads through buffers of their own
proc chain_sinks {net} {
  set sinks {}
  set seen [dict create [$net getName] 1]
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend frontier $next
        }
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list partition $inst [string map {scan_in scan_out} $pin]]
      }
    }
  }
  return $sinks
}

proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {[dict exists $targets scan_chains]} {
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
      incr flops
      if {[is_scan_flop $master]} {
        incr scan_flops
      }
    }
  }

  set chains {}
  set faults {}
  set on_chain [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        if {[llength $sinks] > 1} {
          lappend faults "$name forks on [$net getName]"
        }
        break
      }
      lassign [lindex $sinks 0] kind object pin
      switch $kind {
        port {
          set end $object
        }
        flop {
          if {[dict exists $on_chain [$object getName]]} {
            lappend faults "$name meets [$object getName] twice"
            break
          }
          dict set on_chain [$object getName] $name
          incr length
          set last [$object getName]
          set net [output_net $object]
        }
        partition {
          set net [output_net $object $pin]
        }
      }
    }
    if {$end ne ""} {
      lappend chains "$name to $end, $length own flops"
      if {[string match *first_stage* $last]} {
        lappend faults "$name ends on synchronizer stage $last"
      }
    }
  }

  set wanted [dict get $targets scan_chains]
  if {![llength $chains] && ![dict size $on_chain]} {
    # before stitching, every flop must already be a scan flop
    result scan_chains [expr {$flops > 0 && $scan_flops == $flops}] \
      "not stitched yet, $scan_flops scan flops of $flops flops"
  } else {
    set loose [expr {$scan_flops - [dict size $on_chain]}]
    result scan_chains [expr {[llength $chains] == $wanted && !$loose && ![llength $faults]}] \
      "[llength $chains] chains (target $wanted), $loose scan flops on none[expr {[llength $faults] ? ", [some $faults]" : ""}]: [some $chains]"
  }
}

# routing layers of pins and supply wires
proc level_of {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

if {[dict exists $targets signal_layers]} {
  lassign [dict get $targets signal_layers] lowest highest
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach layer [port_layers $bterm] {
      if {[level_of $layer] < [level_of $lowest] || [level_of $layer] > [level_of $highest]} {
        lappend outside "[$bterm getName] on $layer"
      }
    }
  }
  if {![info exists top_routing_layer]} {
    lappend outside "flow/$level/settings.tcl sets no top_routing_layer"
  } elseif {$top_routing_layer ne $highest} {
    lappend outside "the flow routes signals up to $top_routing_layer"
  }
  result signal_layers [expr {![llength $outside]}] [expr {[llength $outside] ? \
    "outside $lowest to $highest: [some $outside]" : "pins and the flow's routing within $lowest to $highest"}]
}

if {[dict exists $targets supply_layers]} {
  lassign [dict get $targets supply_layers] lowest highest
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend used [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set used [lsort -unique $used]
  set outside {}
  foreach layer $used {
    if {[level_of $layer] < [level_of $lowest] || [level_of $layer] > [level_of $highest]} {
      lappend outside $layer
    }
  }
  set missing {}
  if {[dict exists $targets supply_layers_present]} {
    foreach layer [dict get $targets supply_layers_present] {
      if {$layer ni $used} {
        lappend missing $layer
      }
    }
  }
  result supply_layers [expr {[llength $used] && ![llength $outside] && ![llength $missing]}] \
    "supply wires on {$used}[expr {[llength $outside] ? ", outside $lowest to $highest: $outside" : ""}][expr {[llength $missing] ? ", none on $missing" : ""}]"
}

if {[dict exists $targets supply_pin_layers]} {
  set wanted [dict get $targets supply_pin_layers]
  set pins 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach layer [port_layers $bterm] {
      incr pins
      if {$layer ni $wanted} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
  result supply_pins [expr {$pins > 0 && ![llength $wrong]}] [expr {[llength $wrong] ? \
    "[some $wrong]" : $pins ? "supply pins on {$wanted}" : "no supply pins"}]
}

# every end of an M2 rail lies within the target of a via that joins the
# rail to the straps above it; a rail that no via joins fails too
if {[dict exists $targets rail_end_um]} {
  set limit [expr {round([dict get $targets rail_end_um] * $dbu)}]
  set details {}
  set ok 1
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set ok 0
      lappend details "no $net_name net"
      continue
    }
    set rails {}
    set feeds [dict create]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
            dict lappend feeds [expr {([$shape yMin] + [$shape yMax]) / 2}] \
              [expr {([$shape xMin] + [$shape xMax]) / 2}]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }
    set worst -1
    set where ""
    set unfed {}
    set far 0
    foreach rail $rails {
      lassign $rail x0 x1 y
      set xs {}
      if {[dict exists $feeds $y]} {
        foreach x [dict get $feeds $y] {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
      if {![llength $xs]} {
        lappend unfed "([um $x0]..[um $x1], [um $y])"
        continue
      }
      set xs [lsort -integer $xs]
      foreach gap [list [expr {[lindex $xs 0] - $x0}] [expr {$x1 - [lindex $xs end]}]] end [list $x0 $x1] {
        if {$gap > $limit} {
          incr far
        }
        if {$gap > $worst} {
          set worst $gap
          set where "([um $end], [um $y])"
        }
      }
    }
    if {![llength $rails]} {
      set ok 0
      lappend details "$net_name has no M2 rails"
      continue
    }
    if {[llength $unfed] || $far} {
      set ok 0
    }
    lappend details "$net_name [llength $rails] rails, worst end [um $worst] um from a via at $where[expr {$far ? ", $far ends beyond [dict get $targets rail_end_um] um" : ""}][expr {[llength $unfed] ? ", no via on [some $unfed]" : ""}]"
  }
  result rail_ends $ok [join $details {; }]
}

puts "floorplan targets $level: $passed passed, $failed failed, $opened open"
if {$failed} {
  exit 1
}
