# rails on M1 and M2, straps on M5 and M6, pins on M6 for the top to join
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pair_pitch 2.7
set pair_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the rails end at every macro halo, up to a pitch short of the next M5 pair,
# and the clock tree's buffers line those edges. A pair of M5 straps is set
# just inside each such edge, unless a regular pair already stands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set pair_clearance 0.384
# room between a rail end and the outer edge of the pair beside it
set rail_end_inset 0.12

set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

set edges [list [list $core_x1 -1 [$core yMin] [$core yMax]]]
foreach box $halo_boxes {
  lassign $box x0 y0 x1 y1
  lappend edges [list $x1 1 $y0 $y1] [list $x0 -1 $y0 $y1]
}

set placed {}
foreach edge $edges {
  lassign $edge x side y0 y1
  if {$x < $core_x0 + 1.0 || $x > $core_x1 || ($side > 0 && $x > $core_x1 - 1.0)} {
    continue
  }

  # an edge that faces another halo has no rows beyond it
  set strip_x0 [expr {min($x, $x + $side)}]
  set strip_x1 [expr {max($x, $x + $side)}]
  set facing 0
  foreach box $halo_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $strip_x1 && $strip_x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      set facing 1
    }
  }
  if {$facing} {
    continue
  }

  # the rows end on the site grid, short of the halo edge. pdngen leaves out,
  # without a message, a strap whose edge comes within about 0.05 um of the
  # rails' end, so the pair is set a clearance inside the rows' end (the
  # centre of its first strap is computed here)
  set rows_end [expr {$core_x0 + ($side > 0 ? ceil(($x - $core_x0) / $::site_width - 1e-6) : floor(($x - $core_x0) / $::site_width + 1e-6)) * $::site_width}]
  set centre [expr {$side > 0 ? $rows_end + $rail_end_inset + 0.06 : $rows_end - $rail_end_inset - 0.06 - 0.192}]
  set nearest [expr {$core_x0 + $pair_offset + round(($centre - $core_x0 - $pair_offset) / $pair_pitch) * $pair_pitch}]
  if {abs($centre - $nearest) < $pair_clearance} {
    if {($nearest - $centre) * $side >= 0} {
      continue
    }
    set centre [expr {$nearest + $side * $pair_clearance}]
  }
  set offset [format %.3f [expr {$centre - $core_x0}]]
  if {$offset in $placed} {
    continue
  }
  lappend placed $offset
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pair_pitch \
    -offset $offset -number_of_straps 1
}

# the macros' supply stripes on M4 meet M5 straps of their own, which reach
# the core's M6 straps. The macro grid keeps no halo, so the core's M5 straps
# still reach the first rows beyond each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
