source flow/common.tcl

read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen
# the deck's M4 width table (M4.W.3) forbids a height that is an even
# multiple of 24 nm. pdngen sizes the M4 part of a via to the memory's supply
# stripe (0.096 um), which the macro's own layout would cover; with a black-box
# memory the via's M4 stands alone at the top (S39: 1,496 markers at the
# tracker's via4_5_216_96). A via 24 nm taller than the stripe passed there but
# crossed the stripe that the partition's deck windows draw from the memory's
# abstract, and made a bent M4 (M4.AUX.3, run S47). Each such via is
# therefore replaced by a copy with one row of cuts and an M4 part of one cut's
# height, 24 nm, inside the stripe, reaching 11 nm beyond the cuts at either
# end for the cut's enclosure (V4.M4.EN.1).
proc legal_m4_vias {} {
  set block [ord::get_db_block]
  set step [expr {[$block getDbUnitsPerMicron] * 24 / 1000}]
  set enclosure [expr {[$block getDbUnitsPerMicron] * 11 / 1000}]
  set replaced 0
  set copies {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4"} continue
        set rows [$params getNumCutRows]
        set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
        if {$height % (2 * $step) != 0} continue
        set name [$via getName]
        if {![dict exists $copies $name]} {
          set copy [odb::dbVia_create $block ${name}_row1]
          $copy setViaGenerateRule [$via getViaGenerateRule]
          $params setNumCutRows 1
          $params setYBottomEnclosure 0
          $params setYTopEnclosure 0
          $params setXBottomEnclosure [expr {max([$params getXBottomEnclosure], $enclosure)}]
          $copy setViaParams $params
          dict set copies $name $copy
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $copies $name] $x $y $type
        incr replaced
      }
    }
  }
  puts "legal_m4_vias: $replaced vias replaced by [dict size $copies] copies with one row of cuts"
}
legal_m4_vias

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 3_pdn
