# routing settings of the slice, read by the routing stage

# the full repair after global route (slew, capacitance, setup and hold). On
# R25 it bought hold at the store inputs for setup, and the fresh global route
# after it overflowed by 1,044 tracks against 193 without it, so R25 to R60
# repaired slew and capacitance only. With one hold cell for each store input
# R60 overflowed by 107 tracks at its first global route, and read -218.2 ps
# of setup (TNS -38.7 ns) after the electrical repair.
set route_repair 1
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
