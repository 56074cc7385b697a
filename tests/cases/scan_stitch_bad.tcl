# flop_1 takes SE from a tie, so the stitching must fail on it
source flow/asap7.tcl
set out $::env(SCAN_CASE_OUT)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog tests/cases/scan_stitch_bad.v
link_design scan_stitch_bad
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source flow/scan_stitch.tcl
