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
# a second round repairs on the extraction of the first round's route, whose
# fresh global route lengthens some nets that the first repair read as short
# (run S97: 116 slew pins, worst 0.705 ns, and setup -154.5 ps after one
# round). It is routed afresh too: on incremental guides its router read
# 25,237 violations in its first iteration (trial T98), afresh it finished in
# nine (trial T105: setup -143.8 ps with TNS -3.78 ns against -11.60 ns, hold
# -12.4 ps, on the final extraction)
set eco_rounds 2
# each round repairs once more on its fresh global route's own estimate before
# the router runs (flow/eco.tcl), since that route lengthened nets that the
# repair on the old wires had read as short: R134's second round read +2.3 ps
# after its repair, -79.3 ps on its fresh global route and -105.3 ps
# extracted, with 59 slew pins on such nets (S138)
set eco_repair_on_route 1
