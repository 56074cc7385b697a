source flow/common.tcl

load_stage $out/4_place.odb
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

tee -file $out/reports/groute.txt [list global_route -allow_congestion -verbose \
  -congestion_iterations $routing_iterations -congestion_report_file $out/reports/congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $out/reports/groute.txt
report_tns -max -digits 1 >> $out/reports/groute.txt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 \
  > $out/reports/groute_setup.txt
