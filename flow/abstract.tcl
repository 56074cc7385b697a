source flow/common.tcl

# the SDC of one mode, written from a session with the slow and fast corners
if {[info exists ::env(SDC_VIEW)]} {
  read_db $out/6_final.odb
  read_corners
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
  }
  set ::clock_tree_built 1
  read_constraints
  write_sdc -digits 4 $out/${top}_$::env(SIGNOFF_MODE).sdc
  exit
}

set corner $::env(CORNER)
read_db $out/6_final.odb
read_corners [list $corner]
read_spef -corner $corner $out/6_final.spef
set ::clock_tree_built 1
read_constraints

# the view carries the block's own clock latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
