set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# staging SRAMs, by master, in the order of the row from west to east
set srams {}
foreach pattern $sram_order {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match $pattern [$inst getName]]} {
      lappend srams $inst
    }
  }
}
if {[llength $srams] != 3} {
  error "expected three staging SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# feedthrough band, sized for its wires on the M4 tracks and on the M6 tracks
# that the supply straps leave free
set feedthrough_wires [llength [get_ports {ft_out[*] ft_ret_out}]]
set band_tracks_per_um [expr {$band_track_share * (1.0 / 0.048 + (1.0 - $m6_strap_share) / 0.064)}]
set band_height [snap_up [expr {$feedthrough_wires / $band_tracks_per_um}] $row_height]

# outline: the height is fixed by the die's outline, the width by the
# utilization over the core less the SRAM row with its halos and the band
set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_y1 [expr {$core_y0 + $core_height}]

# the SRAM row sits on a row boundary where the SRAM pins fall on M4 tracks
set sram_y [snap_down [expr {$core_y1 - $sram_height}] $row_height]
while {abs(fmod($sram_y, 0.048)) > 1e-6 && abs(fmod($sram_y, 0.048) - 0.048) > 1e-6} {
  set sram_y [expr {$sram_y - $row_height}]
}
set sram_rects {}
foreach x [list 0 [expr {$sram_width + $pin_channel}] [expr {2 * $sram_width + $pin_channel + 2 * $macro_halo}]] {
  lappend sram_rects [list [expr {$x - $macro_halo}] [expr {$sram_y - $macro_halo}] \
    [expr {$x + $sram_width + $macro_halo}] [expr {min($sram_y + $sram_height + $macro_halo, $core_y1)}]]
}
set sram_blocked [union_area $sram_rects]
set core_width [snap_up [expr {($cell_area / $utilization + $sram_blocked) \
  / ($core_height - $band_height)}] $site_width]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.192]
# a level may hold its width at the outline of RTL freeze, which the top's
# die area counts from, where later cells would otherwise widen it
if {[info exists freeze_die_width]} {
  puts [format "slice: width %.3f um from the utilization, held at %.3f um" $die_width $freeze_die_width]
  set die_width $freeze_die_width
  set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
}
set core_x1 [expr {$core_x0 + $core_width}]
puts [format "slice: band %.2f um for %d wires, core %.2f x %.2f um, die %.3f x %.3f um" \
  $band_height $feedthrough_wires $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_level_tracks

# SRAM row along the north edge, anchored east next to the output buffer.
# orientations alternate so that the first two face one channel, the last
# faces the east channel, and the back-to-back pair shares one blocked gap.
set east_x [snap_down [expr {$core_x1 - $pin_channel - $sram_width}] $site_width]
set middle_x [snap_down [expr {$east_x - 2 * $macro_halo - $sram_width}] $site_width]
set west_x [snap_down [expr {$middle_x - $pin_channel - $sram_width}] $site_width]
if {$west_x - $macro_halo < $core_x0 + $pin_channel} {
  error "the SRAM row leaves no logic region west of it"
}
foreach inst $srams x [list $west_x $middle_x $east_x] orient {MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# the gap between the back-to-back pair is too narrow for a channel
odb::dbBlockage_create $block \
  [expr {round(($middle_x + $sram_width) * $dbu)}] [expr {round(($sram_y - $macro_halo) * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round($core_y1 * $dbu)}]

# the band holds the feedthrough repeaters and nothing else
set band_region [odb::dbRegion_create $block feedthrough_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($core_y0 + $band_height) * $dbu)}]
set band_group [odb::dbGroup_create $band_region feedthrough_band]

# feedthrough repeaters: each bit's buffer from synthesis gives way to two,
# one that drives the band from the input pin's end and one in the middle.
# Global placement places them in the band, and flow/psu_slice/fixed_cells.tcl
# then fixes them in rows. Left to the placer and repair, the bits ended on a
# BUFx2 driving 119 um and a BUFx2 driving 74 um (run T105, 282 ps from pin
# to pin against 240).
set repeater_master [[ord::get_db] findMaster $feedthrough_repeater_cell]
foreach port [get_ports {ft_out[*] ft_ret_out}] {
  set out_net [[$block findBTerm [get_full_name $port]] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "feedthrough [get_full_name $port] has no buffer of its own"
  }
  set in_net [[$buffer findITerm A] getNet]
  if {[llength [$in_net getBTerms]] != 1} {
    error "feedthrough [get_full_name $port] is not driven by a port through one buffer"
  }
  set name [regsub -all {[][]} [[lindex [$in_net getBTerms] 0] getName] _]
  odb::dbInst_destroy $buffer
  set entry [odb::dbInst_create $block $repeater_master feedthrough_entry_$name]
  set middle [odb::dbInst_create $block $repeater_master feedthrough_middle_$name]
  set between [odb::dbNet_create $block feedthrough_entry_${name}_net]
  [$entry findITerm A] connect $in_net
  [$entry findITerm Y] connect $between
  [$middle findITerm A] connect $between
  [$middle findITerm Y] connect $out_net
  $band_group addInst $entry
  $band_group addInst $middle
}
puts "feedthrough band: [llength [$band_group getInsts]] repeaters"

# west and east edges: one slot for each bit of the store stream, holding the
# store pin on M4 and the feedthrough pin on M6 at one height. On the east
# edge the feedthrough output takes the M4 pin and the put output the M6 pin,
# so each pin faces its partner in the next slice across the channel.
set put_bits [concat \
  [lmap bit [lsort -integer [lmap port [get_ports out_data*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set bit "out_data\[$bit\]"}] \
  [lmap bit [lsort -integer [lmap port [get_ports out_mask*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set bit "out_mask\[$bit\]"}] \
  [lmap bit [lsort -integer [lmap port [get_ports out_header*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set bit "out_header\[$bit\]"}] \
  out_valid out_next_valid]
set slots {}
for {set bit 0} {$bit < 658} {incr bit} {
  if {$bit < 656} {
    set store "in_beat\[$bit\]"
  } else {
    set store [lindex {in_signal in_valid} [expr {$bit - 656}]]
  }
  lappend slots [list $store "ft_in\[$bit\]" "ft_out\[$bit\]" [lindex $put_bits $bit]]
}
lappend slots [list in_ready ft_ret_out ft_ret_in out_grant]

proc place_edge_pin {name layer x y} {
  if {$name eq ""} {
    return
  }
  set width [dict get {M4 0.024 M6 0.032} $layer]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] \
    -force_to_die_boundary
}

set slot_y $slot_start
foreach slot $slots {
  lassign $slot store through_in through_out put
  set m4_y [expr {0.012 + round(($slot_y - 0.012) / 0.048) * 0.048}]
  set m6_y [expr {$m6_track_offset + round(($slot_y - $m6_track_offset) / 0.064) * 0.064}]
  place_edge_pin $store M4 0 $m4_y
  place_edge_pin $through_in M6 0 $m6_y
  place_edge_pin $through_out M4 $die_width $m4_y
  place_edge_pin $put M6 $die_width $m6_y
  set slot_y [expr {$slot_y + $slot_pitch}]
}

# south edge: clock and reset in the middle, with the update port,
# configuration, status and scan just west of them, above which the line
# builder and the update logic sit
proc place_south_pins {names x step} {
  foreach name $names {
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track_x 0] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
place_south_pins {clk rst_n scan_en} [expr {$die_width / 2}] 0.192
set south_names [lmap port [concat [get_ports upd_*] [get_ports cfg_*] [get_ports sts_*] \
  [get_ports scan_in*] [get_ports scan_out*]] {get_full_name $port}]
place_south_pins $south_names [expr {$die_width / 2 - 1.0 - [llength $south_names] * 0.192}] 0.192
