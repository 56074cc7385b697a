# routing settings of the slice, read by the routing stage

# the full repair after global route (electrical, setup and hold), then a
# fresh global route. Electrical repair alone left -577.1 ps of setup after
# the fresh global route (run R76); the full repair left -101.3 ps (run R77),
# with hold at -49.1 ps, since the fresh route lengthens some clock leaves.
# Routing the repair's changes incrementally instead kept neither: the
# incremental route rerouted the clock root as well, and a second repair on
# it ended at -300.2 ps and -47.8 ps with 640 tracks of overflow (runs R81
# and R82). (Run R25, on the slice's first floorplan, overflowed by 1,044
# tracks after a full repair.) What remains goes to the ECO stage.
set route_repair 1
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
