# routing settings of the slice, read by the routing stage

# electrical repair only after global route. A full repair on global-route
# parasitics bought hold at the store inputs for setup, and the fresh global
# route after it overflowed by 1,044 tracks against 193 without it (run R25).
# Slew and capacitance are repaired, the scan_en tree among them.
set route_repair electrical
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
