# ECO settings of the top, read by the ECO stage

# electrical and setup: the repair after global route saw the routed wires
# only as estimates, and S31 found 146 pins over the slew limit at SS (worst
# 0.428 ns at u_egress.tx_data[117]/D) and scan_out[1] 28.4 ps late. Hold:
# S189 on R187 missed by 3.1 ps at four scan paths between the egress's
# transmit registers, which are top cells. The abutted store nets into the
# slices met hold at the top against the slices' views in S189.
set eco_repairs {electrical setup hold}
set eco_setup_margin 5
# scan_en is under case analysis in the flow's mode; its tree is repaired too
set repair_case_ports {scan_en 0}
# S53 left two egress put-select inputs at 326.6 and 325.1 ps against 320 ps,
# on nets from u_slice3's feedthrough outputs that the ECO's repair had
# passed on the old wires' extraction: nets within 10% of the limits are
# repaired as well. S129 on R125 still read 32 pins at FF at 326.4 ps and one
# at SS (place4220/A, 326.2 ps): the loads of u_egress.put_select[3] behind
# load_slew4743, a BUFx16f that this ECO's repair added for 79 AO222 inputs.
# The repair reads a new net on the placement estimate, and as routed that
# net came out about 12% slower, so nets within 20% of the limits are
# repaired.
set eco_slew_margin 20
# a partition's timing view puts no slew limit on its pins, so the ECO holds
# every pin to the kit's 320 ps, as the placement stage does: R202 came out
# of its ECO with 621 ps of slew at u_slice0/scan_in[0] behind 205 ps of
# wire, 62.7 ps late in func, which the repair did not see
rename read_constraints read_level_constraints
proc read_constraints {} {
  read_level_constraints
  set_max_transition 320 [current_design]
}
# a second round repairs on the extraction of the first round's route: R202's
# one round left an input buffer beside the tracker at 339 ps of slew behind
# a rerouted net
set eco_rounds 2
