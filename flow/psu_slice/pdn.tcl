# rails on M1 and M2, straps on M5 and M6, pins on M6 for the top to join
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs at 1.8 um: on the slice's routed layout of R25 with sign-off's
# instance power, pairs at 5.4 um dropped 0.815%/0.884% (VDD/VSS), at 2.7 um
# 0.374%/0.412% and at 1.8 um 0.251%/0.265% against the 0.4% share (run I43).
# The drop sits in the M2 to M5 via stacks, so more stacks help more than
# wider straps (0.216 um at 2.7 um: 0.245%/0.252% for more M5 metal).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' supply stripes on M4 meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
