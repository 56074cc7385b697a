# ECO settings of the tracker, read by the ECO stage

# electrical and setup. Setup: S24 left -26.5 ps in 17 endpoints into the
# armed table SRAM's write data, where a trial on the routed database (run
# E33) met setup with 16 threshold swaps. Electrical: with the clock gates
# split by their flops' half perimeter, the enables of u_fire's next-slot
# gate and its clone reached 320.9 ps of slew against 320 ps (S47). The
# margin covers the extraction of the rerouted nets. Hold: held at its
# freeze width, the tracker came out of the routing stage's repair at
# -3.4 ps of hold at FF (R178).
set eco_repairs {electrical setup hold}
# slew and capacitance are repaired 10% inside their limits, because S188
# found two pins 0.1 ps over the slew limit at FF after the ECO
set eco_slew_margin 10
set eco_setup_margin 5
# a second round repairs on the extraction of the first round's route: the
# first round times the nets of the buffers it inserts without parasitics,
# and on R175 its slew buffer on the reset tree (91 loads) read -31.6 ps
# once routed and extracted, against +5.0 ps before
set eco_rounds 2
# the setup repair sizes, swaps and clones but inserts no buffer: on R178's
# routed database its rebuffering from the global routes stopped the ECO
# (RSZ-0074, a route found to 1 of 4 pins of g_bank[7]'s queue_need net)
if {[info commands repair_timing_with_buffering] eq ""} {
  rename repair_timing repair_timing_with_buffering
  proc repair_timing {args} {
    if {"-setup" in $args} {
      lappend args -skip_buffering
    }
    repair_timing_with_buffering {*}$args
  }
}
