# ECO settings of the tracker, read by the ECO stage

# setup only: S24 left -26.5 ps in 17 endpoints into the armed table SRAM's
# write data, where a trial on the routed database (run E33) met setup with
# 16 threshold swaps. The margin covers the extraction of the rerouted nets.
set eco_repairs {setup}
set eco_setup_margin 5
