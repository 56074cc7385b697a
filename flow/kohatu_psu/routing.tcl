# routing settings of the top, read by the routing stage

# electrical repair only after global route: the top's worst setup paths end
# at the partitions' port registers, whose slack the top cannot repair, and
# its hold needs only the few buffers placed after the tree (runs T20 and
# R27). Without any repair, R27 left 382 logic pins above the 320 ps slew
# limit on routed wires.
set route_repair electrical
# scan_en is under case analysis in the flow's mode, so its buffer tree would
# keep the leaves that reach the reset stations at every slice's pins: 1.42 ns
# of slew at those scan enables in R27
set repair_case_ports {scan_en 0}
