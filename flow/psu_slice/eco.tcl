# ECO settings of the slice, read by the ECO stage

# electrical, setup and hold on extracted parasitics: the routed wires of the
# port edges are seen only as estimates before, and S26 left slew misses on
# the scan_en tree and timing misses at the store, grant and put ports. The
# setup margin covers the extraction of the rerouted nets.
set eco_repairs {electrical setup hold}
set eco_setup_margin 5
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
