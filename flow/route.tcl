source flow/common.tcl
source flow/fill.tcl
if {[file exists flow/$level/closure.tcl]} {
  source flow/$level/closure.tcl
}
# routing settings of the level, where it has any: the repair after global
# route and the router's last iteration
set route_repair 1
set route_iterations 64
if {[file exists flow/$level/routing.tcl]} {
  source flow/$level/routing.tcl
}
# an experiment may override them from the environment; the stage's key
# records the override
if {[info exists ::env(ROUTE_REPAIR)]} {
  set route_repair $::env(ROUTE_REPAIR)
}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}

read_db $out/5_cts.odb
read_corners
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# global route, then repair on its parasitics
set report $out/reports/route.txt
tee -file $report [list global_route -allow_congestion -verbose \
  -congestion_iterations $routing_iterations -congestion_report_file $out/reports/route_congestion.rpt]
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "after global route"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# a level may leave this repair out (route_repair 0 in its routing settings),
# or repair only slew, capacitance and wire length (route_repair electrical).
# The repaired design is routed globally afresh, because on the congested
# slice an incremental route after the repair stopped with GRT-0232.
proc repair_electrical {} {
  # repair_design leaves a net under case analysis alone, so a level may name
  # ports whose case is lifted for it, such as scan_en with its buffer tree,
  # and set again afterwards
  set cases {}
  if {[info exists ::repair_case_ports]} {
    set cases $::repair_case_ports
  }
  foreach {port value} $cases {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }
}
# a level's closure settings may let the legalizer reach further (um)
proc legalize_repair {} {
  if {[info exists ::repair_displacement]} {
    detailed_placement -max_displacement $::repair_displacement
  } else {
    detailed_placement
  }
}
if {$route_repair eq "electrical"} {
  repair_electrical
  legalize_repair
  tee -append -file $report [list global_route -allow_congestion -verbose \
    -congestion_iterations $routing_iterations \
    -congestion_report_file $out/reports/route_congestion_repaired.rpt]
  estimate_parasitics -global_routing
} elseif {$route_repair} {
  repair_electrical
  repair_timing -setup -skip_last_gasp -max_utilization $repair_max_utilization
  # the port hold cells are freed for the hold repair, as at the tree stage:
  # kept, they left a port buffer with no load that the repair may buffer,
  # and it stopped with RSZ-3009 (trial T112)
  set kept_hold_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend kept_hold_cells $inst
    }
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization \
    -max_buffer_percent 20
  foreach inst $kept_hold_cells {
    $inst setDoNotTouch 1
  }
  legalize_repair
  tee -append -file $report [list global_route -allow_congestion -verbose \
    -congestion_iterations $routing_iterations \
    -congestion_report_file $out/reports/route_congestion_repaired.rpt]
  estimate_parasitics -global_routing
}
set channel [open $report a]
puts $channel "after repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  > $out/reports/groute_setup.txt
write_stage 5_1_grt

# fill goes in ahead of the router, because decap cells added after routing
# can break spacing to its wires
filler_placement $fill_cells
global_connect

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/reports/antenna.txt
write_stage 5_route
