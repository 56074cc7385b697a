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
# only the nets of new, resized or moved cells are routed again, on
# incremental guides, and every other net keeps its wires. On R149 the
# routed slice read -26.4 ps extracted and +0.2 ps after the repair on its
# wires (108 cells), and a fresh global route of every net then read
# -39.3 ps. (Run R90, whose ECO changed thousands of cells, did not converge
# on incremental guides: 314 violations after seventeen iterations, then
# 2,331; R134 ECO'd its fresh global route in two rounds and ended at
# -105.3 ps.)
set eco_fresh_route 0
# a second round repairs on the extraction of the first round's route. (On
# fresh global routes, S97 read 116 slew pins, worst 0.705 ns, and setup
# -154.5 ps after one round, and trial T98's second round on incremental
# guides read 25,237 violations in its router's first iteration.)
set eco_rounds 2
