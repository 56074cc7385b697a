# top region: rails on M1 and M2, straps on M5 and M6 as in the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M8 and M9 carry the supply over the whole die, and M7 only joins them to the
# M6 straps and pins below, so it keeps most of its tracks for signals
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches than pdngen's own keep V6 and V8 within the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins meet the M7 straps that cross them. The core's
# straps reach 0.2 um into the partitions' placement halo, so that the first
# rail beyond the halo still meets them: cut at the halo itself, they missed
# the lowest VSS rail above the tracker, which dropped 1.21% (run I48).
set grid_halo [expr {$block_halo - 0.2}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {psu_slice psu_tracker} \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# over the partitions, whose current the top's drop check finds at their M6
# pins (the tracker's west pins at 1.58% of VDD on R37), the M7 pairs stand at
# 5.4 um: one more pair midway between each two of the core's (run I48: the
# tracker's pins 0.79%). The strip between the second column and the tracker
# keeps the 10.8 um pitch for the put wires that run north on its M3, M5 and
# M7 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extra {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {psu_slice psu_tracker}} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    for {set x [expr {2.0 + 5.4}]} {$x < $x1} {set x [expr {$x + 10.8}]} {
      if {$x >= $x0 && $x + 1.632 <= $x1} {
        dict set extra [format %.3f $x] 1
      }
    }
  }
}
foreach x [dict keys $extra] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $x -number_of_straps 1
}
