set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# count banks and the armed table, by master
set banks [macros_of fakeregfile_128x64]
set table [lindex [macros_of fakeram_256x128] 0]
if {[llength $banks] != 8 || $table eq ""} {
  error "expected eight count banks and one armed table"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $table] table_width table_height

# macro rows on row boundaries where their M4 pins fall on tracks
proc pin_row {y} {
  while {abs(fmod($y, 0.048)) > 1e-6 && abs(fmod($y, 0.048) - 0.048) > 1e-6} {
    set y [expr {$y + $::row_height}]
  }
  return $y
}

# banks stand in four columns of two, mirrored in alternation so that each
# back-to-back pair of columns shares a blocked gap and every pin edge faces
# a logic channel. The armed table stands at the west edge with its pins
# facing the first channel, which it shares with the first bank column.
# the three channels are as wide as the utilization allows.
set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_y1 [expr {$core_y0 + $core_height}]
set table_y [pin_row $core_y0]
set bank_y [list [pin_row $core_y0]]
lappend bank_y [pin_row [snap_up [expr {[lindex $bank_y 0] + $bank_height}] $row_height]]

# the macros with their halos, at channels of the minimum width, which leaves
# their area unchanged
proc column_offsets {channel} {
  set first [expr {$::table_width + $channel}]
  set second [expr {$first + 2 * $::bank_width + 2 * $::macro_halo + $channel}]
  return [list $first [expr {$first + $::bank_width + 2 * $::macro_halo}] \
    $second [expr {$second + $::bank_width + 2 * $::macro_halo}]]
}
set macro_rects [list [list 0 [expr {$table_y - $macro_halo}] [expr {$table_width + $macro_halo}] \
  [expr {$table_y + $table_height + $macro_halo}]]]
foreach x [column_offsets $min_channel] {
  foreach y $bank_y {
    lappend macro_rects [list [expr {$x - $macro_halo}] [expr {max($y - $macro_halo, $core_y0)}] \
      [expr {$x + $bank_width + $macro_halo}] [expr {$y + $bank_height + $macro_halo}]]
  }
}
set macro_blocked [union_area $macro_rects]
set core_width [snap_up [expr {($cell_area / $utilization + $macro_blocked) / $core_height}] $site_width]
# a level may hold its width at the outline of RTL freeze, which the top's
# outline and die-area goal follow
if {[info exists freeze_die_width]} {
  puts [format "tracker: width %.3f um from the utilization, held at %.3f um" \
    [snap_up [expr {$core_width + 2 * $core_margin}] 0.192] $freeze_die_width]
  set core_width [snap_down [expr {$freeze_die_width - 2 * $core_margin}] $site_width]
}
set channel [expr {($core_width - $table_width - 4 * $bank_width - 4 * $macro_halo) / 3}]
if {$channel < $min_channel} {
  set channel $min_channel
  set core_width [snap_up [expr {$table_width + 4 * $bank_width + 4 * $macro_halo + 3 * $channel}] $site_width]
}
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.192]
set core_x1 [expr {$core_x0 + $core_width}]
puts [format "tracker: core %.2f x %.2f um, die %.3f x %.3f um, channels %.2f um" \
  $core_width $core_height $die_width $die_height $channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_level_tracks

set table_x $core_x0
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MY -exact
$table setPlacementStatus FIRM

set column_x [lmap x [column_offsets $channel] {snap_down [expr {$table_x + $x}] $site_width}]
set index 0
foreach x $column_x orient {R0 MY R0 MY} {
  foreach y $bank_y {
    set bank [lindex $banks $index]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
    incr index
  }
}

# the gaps inside each back-to-back pair of columns, and between the two
# banks of a column, are too narrow for a channel
foreach left {0 2} {
  set x0 [expr {[lindex $column_x $left] + $bank_width}]
  set x1 [lindex $column_x [expr {$left + 1}]]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(([lindex $bank_y 1] + $bank_height) * $dbu)}]
  set x0 [expr {[lindex $column_x $left] - $macro_halo}]
  set x1 [expr {[lindex $column_x [expr {$left + 1}]] + $bank_width + $macro_halo}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
    [expr {round(([lindex $bank_y 0] + $bank_height) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round([lindex $bank_y 1] * $dbu)}]
}

# pins: update ports, configuration, status, clock and scan on the north edge
# toward the top region and the middle channel, signal writes on the north
# edge's east part toward the egress, acknowledgments on the east edge
proc place_edge_pins {names layer edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      east {place_pin -pin_name $name -layer $layer -location [list $::die_width $position] \
        -pin_size [list 0.192 [dict get {M4 0.024 M6 0.032} $layer]] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer $layer -location [list $position $::die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

proc names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set west_names [names {clk rst_n scan_* upd_* cfg_* sts_*}]
place_edge_pins $west_names M5 north [expr {$core_x0 + 2.0}] 0.192
set signal_names [names {sig_*}]
place_edge_pins $signal_names M5 north [expr {$die_width - 2.0 - [llength $signal_names] * 0.192}] 0.192
set ack_names [names {ack_*}]
place_edge_pins $ack_names M4 east [expr {$die_height / 2}] 0.192
