source flow/common.tcl
source flow/fill.tcl

# a level with ECO settings is finished from the ECO stage's database
if {[file exists flow/$level/eco.tcl]} {
  read_db $out/5_eco.odb
} else {
  read_db $out/5_route.odb
}
read_corners
set_parasitics
set block [ord::get_db_block]

# a Verilog netlist can't declare a net and an instance of one name, which
# the flow's buffer trees gave
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

global_connect
check_supplies
write_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$fill_cells $tap_cell] $out/6_final_pg.v

# extraction and final timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints
set report $out/reports/final.txt
set channel [open $report w]
puts $channel "extracted parasitics"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  -fields {fanout capacitance slew} > $out/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $out/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
set channel [open $report a]
puts $channel [format "utilization %.1f%% (standard cells over the core less macros, halos and bands)" \
  [level_utilization]]
close $channel
