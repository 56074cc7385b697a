source flow/common.tcl

read_views
read_corners
read_verilog $out/1_synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_swap.tcl
read_constraints

# standard-cell area after the scan swap, which sizes the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "standard-cell area %.1f um2" $cell_area]

# track grids, with the M4 and M6 grids symmetric about every partition's
# middle so that mirrored copies keep their pins on the top's tracks
proc make_level_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $::m6_track_offset -y_pitch 0.064
}
set m6_track_offset 0.020

source flow/$level/floorplan.tcl

check_macros

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
puts [format "utilization %.1f%%" [level_utilization]]
write_stage 2_floorplan
check_constrained
