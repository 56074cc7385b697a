set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# partition outlines, as their abstracts give them
set slices [instances_of psu_slice]
set tracker [lindex [instances_of psu_tracker] 0]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set tracker_width [microns [[$tracker getMaster] getWidth]]
set tracker_height [microns [[$tracker getMaster] getHeight]]

# partition origins stay on multiples of 0.192 um, where the M4 to M7 track
# grids of the top and of the partitions coincide, so the channels are at most
# 12 um and no less than 12 um less one step.
set column_x [snap_down [expr {$slice_width + $channel_limit}] 0.192]
set row_y [snap_down [expr {$slice_height + $channel_limit}] 0.192]
set die_height [snap_up [expr {$row_y + $slice_height}] $row_height]

# the top region is the strip east of the second column and the area above
# the tracker. With a strip of a channel's width, global route overflowed by
# 48,771 tracks, nearly all of them where u_slice3's put wires turn north.
set strip_x [expr {$column_x + $slice_width}]
set tracker_x [snap_down [expr {$strip_x + $strip_width}] 0.192]
set die_width [snap_up [expr {$tracker_x + $tracker_width}] $site_width]
puts [format "top: die %.3f x %.3f um (%.2f to 1), channels %.3f and %.3f um, strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$column_x - $slice_width}] \
  [expr {$row_y - $slice_height}] [expr {$tracker_x - $strip_x}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_level_tracks

# the die's south edge would cut the lowest rail in half, so the lowest row
# of the channels goes
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == 0} {
    odb::dbRow_destroy $row
  }
}

# slices two by two, with the mirrored row at the south so that both rows put
# their bands and their south-edge pins on the middle channel
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} x [list 0 0 $column_x $column_x] \
    y [list $row_y 0 $row_y 0] orient {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
place_macro -macro_name [$tracker getName] -location [list $tracker_x 0] -orientation R0 -exact
$tracker setPlacementStatus FIRM

# the channels carry only wires and their repeaters, so soft blockages keep the
# placer's own cells out while repair buffers may still land there.
# The strip beside the tracker is kept free of them as well: u_slice3's put
# wires turn north there, and where the placer filled it (445 cells between
# y 60 and 100 um in R49, 22 in E45) global route overflowed by 2,833 tracks
# at the tracker's north-west corner.
set channels [list \
  [list $slice_width 0 $column_x $die_height] \
  [list 0 $slice_height [expr {$column_x + $slice_width}] $row_y] \
  [list $strip_x 0 $tracker_x [expr {$tracker_height + $block_halo}]]]
foreach box $channels {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# a pin of the top facing a partition pin sits at its height, on its layer
proc partition_pin_shape {iterm} {
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  return [list $layer [$iterm getBBox]]
}

# west edge: each store port opposite the slice pin that it drives
foreach port [get_ports {st*}] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "psu_slice"} {
      continue
    }
    lassign [partition_pin_shape $iterm] layer rect
    set y [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    set width [microns [$rect dy]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.192 $width] \
      -force_to_die_boundary
  }
}

# east edge: acknowledgments opposite the tracker's pins, transmit port above
# the tracker on the north part of the edge
foreach port [get_ports {ack*}] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tracker} {
      continue
    }
    lassign [partition_pin_shape $iterm] layer rect
    set y [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] \
      -pin_size [list 0.192 [microns [$rect dy]]] -force_to_die_boundary
  }
}

proc place_edge_pins {names layer edge start step} {
  set width [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
  set position $start
  foreach name $names {
    switch $edge {
      east {place_pin -pin_name $name -layer $layer -location [list $::die_width $position] \
        -pin_size [list 0.192 $width] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer $layer -location [list $position $::die_height] \
        -pin_size [list $width 0.192] -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

# the transmit bits alternate between M4 and M6, as on the partitions' edges
set transmit_m4 {}
set transmit_m6 {}
foreach port [get_ports {tx_*}] {
  if {[llength $transmit_m4] > [llength $transmit_m6]} {
    lappend transmit_m6 [get_full_name $port]
  } else {
    lappend transmit_m4 [get_full_name $port]
  }
}
set transmit_y [expr {$tracker_height + $block_halo + 2.0}]
place_edge_pins $transmit_m4 M4 east $transmit_y 0.192
place_edge_pins $transmit_m6 M6 east [expr {$transmit_y + 0.096}] 0.192

# north edge: the clock over the channel between the slice columns, as the
# specification's clocking places it; the core reset, the AHB port and scan
# over the top region, where the reset synchronizer and the register block
# stand. A pin over a partition lies inside its blockage on M1 to M6: with
# both at the middle of the die, over u_slice2, the reset and the clock were
# routed across the slice with no track to use (run R27).
set clock_x [snap_down [expr {($slice_width + $column_x) / 2}] 0.192]
place_edge_pins {clk} M5 north $clock_x 0.192
# chains 0 and 1 end in u_slice0's and u_slice1's own chains, whose scan
# outputs stand on the middle channel at the slices' south-edge centre: their
# scan outputs sit beside the clock over the channel between the columns,
# where over the top region the wire ran some 470 um and scan_out[0] missed
# its budget by 9.8 ps (S53)
place_edge_pins {scan_out[0]} M5 north [expr {$clock_x - 0.768}] 0.192
place_edge_pins {scan_out[1]} M5 north [expr {$clock_x + 0.768}] 0.192
set north [lmap port [concat [get_ports rst_n] [get_ports {h*}] [get_ports {scan_en scan_in*}] \
  [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]] {get_full_name $port}]
place_edge_pins $north M5 north [expr {$strip_x + 1.0}] 0.192
