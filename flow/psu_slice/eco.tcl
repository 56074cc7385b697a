# ECO settings of the slice, read by the ECO stage

# electrical, setup and hold on the extracted routed slice. R60 came out of
# global route at -218.2 ps of setup (TNS -38.7 ns) and -22.6 ps of hold after
# its electrical repair: long nets that the placement estimate had read as
# short (a BUFx16f at 243.9 ps into u_builder.closed_data), and the store
# registers' clock routed later than estimated. The margins cover the
# extraction of the rerouted nets.
set eco_repairs {electrical setup hold}
set eco_setup_margin 5
set eco_slew_margin 10
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
# where the router stops on a pin without an access point beside a placed
# cell (DRT-1231), the ECO stage reroutes that cell's nets as well
# (flow/eco.tcl)
# the ECO's result is routed globally afresh with the routing stage's
# settings, since the router routes every net again from its guides anyway,
# and on the incremental route's guides it did not converge (run R90: 314
# violations after seventeen iterations, then 2,331)
set eco_fresh_route 1
