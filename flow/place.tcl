source flow/common.tcl
source flow/buffer_tree.tcl

load_stage $out/4_1_global_place.odb
set block [ord::get_db_block]
# a level may move named registers before legalization
if {[info exists moved_registers]} {
  source flow/port_registers.tcl
  move_registers_to $moved_registers
}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
estimate_parasitics -placement

# a partition's timing view puts no slew limit on its pins, so a long top net
# into one would get no repeaters: every pin is held to the kit's 320 ps.
set_max_transition 320 [current_design]

# trees for the nets of thousands of loads, then electrical repair, with the
# repair buffers on a grouped path joining its group
foreach net $tree_nets {
  buffer_tree $net $tree_group $tree_leaf_cell $tree_trunk_cell
}
if {[info exists partition_repeater_length]} {
  source flow/partition_repeaters.tcl
  place_partition_repeaters $partition_repeater_length $partition_repeater_slew $partition_repeater_cell
}
repair_design
foreach group [$block getGroups] {
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set buffer [$other getInst]
          if {[$buffer getGroup] eq "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
            $group addInst $buffer
            incr added
          }
        }
      }
    }
  }
  puts "[$group getName]: [llength [$group getInsts]] cells"
}
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# legal placement, then sizing and buffering of the paths that miss
detailed_placement
estimate_parasitics -placement
set report $out/reports/place.txt
set channel [open $report w]
puts $channel "before timing repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
repair_timing -setup -skip_last_gasp -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
global_connect
write_stage 4_place
write_def $out/4_place.def

# reports
estimate_parasitics -placement
set channel [open $report a]
puts $channel "after timing repair"
close $channel
tee -append -file $report {report_design_area}
set channel [open $report a]
puts $channel [format "utilization %.1f%% (standard cells over the core less macros, halos and bands)" \
  [level_utilization]]
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out/reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
report_cell_usage -file $out/reports/place_cells.txt

# threshold flavours of the placed cells, without taps, ties and fill
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set channel [open $report a]
puts $channel [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $flavours L] \
  [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $total}]]
close $channel
exec $::env(PYTHON_EXE) flow/picture.py $out/4_place.def $out/4_place.png {*}[picture_lefs]

# checks that fail the stage
check_placement -verbose
check_supplies
check_constrained
