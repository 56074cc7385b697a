# ECO on the routed database, for a level with flow/LEVEL/eco.tcl: repair on
# extracted parasitics, legalize the new and resized cells with every other
# cell locked in place, and route again. The nets whose pins changed or moved
# lose their wires; the detailed router then routes every net again from its
# guides (incremental ones, or a fresh global route where the level asks for
# it), so the other nets keep their global route, not their wires.
source flow/common.tcl
source flow/fill.tcl
if {[file exists flow/$level/closure.tcl]} {
  source flow/$level/closure.tcl
}
# the repairs of the level (electrical, setup, hold), the setup margin and
# any ports whose case analysis is lifted for the electrical repair
set eco_repairs {}
set eco_setup_margin 0
set eco_repeater_cell BUFx6f_ASAP7_75t_L
set repair_case_ports {}
source flow/$level/eco.tcl

# the ECO runs in rounds (flow/eco.sh): the first reads the routed database,
# each later one the result of the round before it
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  read_db $out/5_route.odb
} else {
  read_db $out/5_eco.odb
}
read_corners
set_parasitics
set block [ord::get_db_block]
# a net named as an instance (the flow's buffer trees give such names) reads
# no parasitics back from SPEF, so it is renamed as the final stage renames it
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
# the first session only extracts (flow/eco.sh); each corner then reads the
# extraction, as the final stage does
if {$::env(ECO_PHASE) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/5_eco_input.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco_input.spef
}
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

proc eco_report {title} {
  set channel [open $::out/reports/eco.txt a]
  puts $channel $title
  close $channel
  report_worst_slack -max -digits 1 >> $::out/reports/eco.txt
  report_tns -max -digits 1 >> $::out/reports/eco.txt
  report_worst_slack -min -digits 1 >> $::out/reports/eco.txt
  report_tns -min -digits 1 >> $::out/reports/eco.txt
}
if {$eco_round == 1} {
  close [open $out/reports/eco.txt w]
}
set channel [open $out/reports/eco.txt a]
puts $channel "round $eco_round"
close $channel
eco_report "extracted, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/reports/eco_electrical_before.txt

# each instance's master and place before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

# a level may route the ECO's result globally afresh (eco_fresh_route in its
# ECO settings) instead of incrementally: the router routes every net again
# from its guides in either case (track assignment takes every net's guides;
# the tracker's ECO, which destroyed no wire, began its first iteration with
# 271 violations and ran 14 minutes). On the slice the incremental guides
# left an ECO of thousands of cells at 314 violations after seventeen
# iterations (run R90), and routed one of 108 cells clean in two rounds (R149)
if {![info exists eco_fresh_route]} {
  set eco_fresh_route 0
}
if {!$eco_fresh_route} {
  global_route -start_incremental
}
# repair_design buffers a net on its own wire estimate, and passes nets whose
# extracted slew is over the limit: S165 read 18 pins over on the slice, the
# same pins at the same slews as before its second round's repair. Each load
# still over the limit on a net that the repair left gets a repeater halfway
# from its driver, which drives those loads alone.
proc extracted_slew_loads {report} {
  set loads {}
  set channel [open $report]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (\S+)} $line -> section]} {
      continue
    }
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      # a bus pin of a block goes by its plain name, a flattened register
      # by its name with the brackets escaped
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        error "$report: no pin $name"
      }
      set iterm [sta::sta_to_db_pin $pin]
      lappend loads $pin $iterm [[$iterm getNet] getName]
    }
  }
  close $channel
  return $loads
}

proc place_slew_repeaters {loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach {pin iterm net_name} $loads {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name || [$iterm isOutputSignal]} {
      continue
    }
    dict lappend by_net $net_name [list $pin $iterm]
  }
  set repeaters 0
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $iterms {
      lassign $load pin iterm
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set n [llength $iterms]
    set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::eco_repeater_cell -load_pins $pins -location [list $x $y] \
      -buffer_name slew_repeater -net_name slew_repeater_net
    incr repeaters
  }
  set channel [open $::out/reports/eco.txt a]
  puts $channel "[expr {[llength $loads] / 3}] loads over the slew limit on the extraction, $repeaters halfway repeaters"
  close $channel
}

if {"electrical" in $eco_repairs} {
  # repair_design leaves a net under case analysis alone, so the level may
  # name ports whose case is lifted for it
  foreach {port value} $repair_case_ports {
    unset_case_analysis [get_ports $port]
  }
  # a level may repair nets within a margin of the limits (percent), since the
  # repair reads the old wires' extraction and the rerouted nets come out
  # somewhat different
  set slew_loads [extracted_slew_loads $out/reports/eco_electrical_before.txt]
  if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  } else {
    repair_design
  }
  place_slew_repeaters $slew_loads
  foreach {port value} $repair_case_ports {
    set_case_analysis $value [get_ports $port]
  }
}
if {"setup" in $eco_repairs} {
  # no buffer is removed from routed nets (buffer removal also crashed in
  # Resizer::stitchTrees on the tracker's routed database)
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal \
    -max_utilization $repair_max_utilization
}
if {"hold" in $eco_repairs} {
  # a level may free hold buffer cells that the dont-use list bars
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  }
  set kept_hold_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend kept_hold_cells $inst
    }
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  foreach inst $kept_hold_cells {
    $inst setDoNotTouch 1
  }
  if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  }
}
eco_report "after the repair, on extracted parasitics of the old wires"

# a cell swapped to another threshold flavour of the same cell keeps its
# layout: the kit's L, R and SL cells differ only in their implant layers, so
# it keeps its place and its nets their wires. (The slice's first ECO on R83
# rerouted the nets of 583 such swaps among 1,684 cells and its router still
# stood at 9,824 violations after seven iterations.)
proc same_layout {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
  return [expr {$old_cell eq $new_cell}]
}
# new and resized cells are legalized; the rest are locked where they stand
set touched 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists before($name)] || ![same_layout [lindex $before($name) 0] $master]} {
    incr touched
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    if {[lindex $before($name) 0] ne $master} {
      incr swapped
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets on a new, resized or moved cell lose their wires and are routed
# again from the incremental global route
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists before($name)] || $before($name) ne $now} {
    if {[info exists before($name)] && [lrange $before($name) 1 end] eq [lrange $now 1 end]
        && [same_layout [lindex $before($name) 0] [lindex $now 0]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $out/reports/eco.txt a]
puts $channel "$touched cells new or resized, $swapped swapped to another flavour in place, [dict size $nets] nets routed again"
close $channel
if {$eco_fresh_route} {
  # every signal net is routed again, so none keeps its old wires
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  tee -file $out/reports/eco_route.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations $routing_iterations -congestion_report_file $out/reports/eco_congestion.rpt]
  estimate_parasitics -global_routing
  eco_report "after the fresh global route, on its parasitics"
} else {
  # the routing stage may leave some overflow (the slice: 50 tracks), which
  # the incremental route would otherwise stop on (GRT-0232)
  global_route -end_incremental -allow_congestion
}
filler_placement $fill_cells
global_connect
# the router can stop on a pin without an access point (DRT-1231) on a cell
# that the ECO did not touch, beside one that it placed: on the slice's ECOs
# at SE pins of flops (runs R60 and R68). The nets of that cell then lose
# their wires as well and the router runs again, a few times at most. (The
# slice's earlier answer, every wire of the block removed and routed again
# from its guides, had not converged after 16 iterations and three hours in
# runs R68 and R77.)
# The router names the pin in its log, not in the error it returns, so its
# output is kept in a file and read back.
set route_tries 0
while {[catch {tee -file $out/reports/eco_detailed_route.txt [list detailed_route \
                 -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
  incr route_tries
  set channel [open $out/reports/eco_detailed_route.txt]
  set route_log [read $channel]
  close $channel
  set pins {}
  foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set iterm [$block findITerm $candidate]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
        break
      }
    }
  }
  if {![string match *DRT-1231* $message] || $route_tries > 4} {
    error $message
  }
  set freed {}
  foreach pin $pins {
    foreach iterm [[$pin getInst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend freed [$net getName]
      }
    }
  }
  set channel [open $out/reports/eco.txt a]
  puts $channel "router stopped: $message"
  puts $channel "nets of [llength $pins] cells routed again: $freed"
  close $channel
  if {[llength $freed] == 0} {
    error $message
  }
}
check_antennas -report_file $out/reports/eco_antenna.txt
write_stage 5_eco
