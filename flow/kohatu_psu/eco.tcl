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
