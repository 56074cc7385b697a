source flow/common.tcl
# a level's closure settings, which a later pass may change without touching
# synthesis and placement
if {[file exists flow/$level/closure.tcl]} {
  source flow/$level/closure.tcl
}

read_db $out/4_place.odb
read_corners
set_parasitics
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# scan chains by location
source flow/scan_stitch.tcl

# the memories' clock pins leave the tree builder and join the register tree
# afterwards, because on a macro tree of their own they were clocked far ahead
# of the flops that feed them
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# the top's partition clock pins leave the tree builder as well, and get a
# branch of their own from the clock port, balanced after the tree is built
set partition_branches {}
if {[llength $partitions] > 0} {
  source flow/partition_clocks.tcl
  set partition_branches [detach_partition_clocks]
}

read_constraints

# clock gates at the leaves
source flow/clock_gates.tcl
set gate_cluster_size 16
# the cluster's half perimeter, in um
if {![info exists gate_cluster_diameter]} {
  set gate_cluster_diameter 30.0
}
# a level's closure settings may give the free flops' leaf buffer a larger
# size where its leaves carry more flops
if {![info exists free_clock_buffer]} {
  set free_clock_buffer BUFx4_ASAP7_75t_L
}
clone_clock_gates $gate_cluster_size [expr {int($gate_cluster_diameter * [$block getDbUnitsPerMicron])}] \
  ICGx4_ASAP7_75t_L

# the clones' test enables join the scan_en leaf of their original, and
# repair_design leaves that net alone under case analysis, so it gets a tree
source flow/buffer_tree.tcl
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > $tree_group + 1} {
      lappend enable_nets [$net getName]
    }
  }
}
foreach net [lsort -unique $enable_nets] {
  buffer_tree $net $tree_group $tree_leaf_cell $tree_trunk_cell
}
detailed_placement
estimate_parasitics -placement
# repair_design skips a net under case analysis, but sign-off's electrical
# check holds the scan_en tree to the slew limit in every mode (S26: 684 ps
# at the slice's gate enables), so the case is lifted while it repairs
set cased_enable [expr {[llength [get_ports -quiet scan_en]] > 0}]
if {$cased_enable} {
  unset_case_analysis [get_ports scan_en]
}
repair_design
if {$cased_enable} {
  read_constraints
}

# clock tree
# the trees start at the clock ports only, so each gate drives its cluster
# directly and the gated flops stand one gate delay behind the free ones. No
# tree counts a macro's insertion delay: the memories and the partitions are
# off the tree builder's nets, and the top's partition branch is balanced by
# the partitions' stated clock latency instead.
set tree_nets {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend tree_nets [[$bterm getNet] getName]
  }
}
set tree_nets [concat $tree_nets $partition_branches]
set tree_args [list -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load \
  -clk_nets $tree_nets -no_insertion_delay]
clock_tree_synthesis {*}$tree_args

# trunk buffers split by the sides of their leaves
# the tree builder drove eleven leaf buffers of the slice from one trunk
# buffer, six of them in a column 40 to 80 um west of it, and as routed that
# trunk reached them 53 to 67 ps after its driver at SS (run R123). A trunk
# whose farthest leaf buffer lies beyond the level's reach (um) gets a twin,
# and each takes the half of the leaf buffers nearest it, at their centre.
if {[info exists clock_trunk_reach]} {
  set reach [expr {$clock_trunk_reach * [$block getDbUnitsPerMicron]}]
  set trunk_twins 0
  foreach net [$block getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]
        || [string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set leaves {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $iterm $x $y]
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {$farthest <= $reach || [llength $leaves] < 4} {
      continue
    }
    # two groups, seeded by the two leaf buffers farthest apart
    set seeds {}
    set apart -1
    foreach a $leaves {
      foreach b $leaves {
        set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
        if {$d > $apart} {
          set apart $d
          set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
        }
      }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set groups [list {} {}]
      foreach leaf $leaves {
        lassign $leaf iterm x y
        set best 0
        set best_distance 1e18
        foreach k {0 1} {
          lassign [lindex $seeds $k] cx cy
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$d < $best_distance} {
            set best $k
            set best_distance $d
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $leaf]]
      }
      foreach k {0 1} {
        set group [lindex $groups $k]
        set xs [lmap leaf $group {lindex $leaf 1}]
        set ys [lmap leaf $group {lindex $leaf 2}]
        lset seeds $k [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      }
    }
    set name [$driver getName]_twin
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block $name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach leaf [lindex $groups 1] {
      set iterm [lindex $leaf 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [lindex $seeds 0] x y
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    lassign [lindex $seeds 1] x y
    $twin setLocation [expr {int($x)}] [expr {int($y)}]
    $twin setPlacementStatus PLACED
    puts "clock trunk [$driver getName]: [llength [lindex $groups 0]] and [llength [lindex $groups 1]] leaf buffers"
    incr trunk_twins
  }
  puts "clock trunk twins: $trunk_twins"
  detailed_placement
}

# each memory gets a buffer of its own beside its clock pin, a twin of the
# leaf buffer of the nearest flop that the same clock net reaches through tree
# buffers only. Hung on that leaf net directly, the pin's long wire made the
# memory 125 ps later than the flops that feed it.
proc tree_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

foreach {memory_pin source} $memory_clocks {
  set memory [$memory_pin getInst]
  lassign [$memory_pin getAvgXY] found x y
  if {!$found} {
    error "[$memory getName]: no location for its clock pin"
  }
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      if {[tree_source $clock] eq $source} {
        set best $clock
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "[$memory getName]: no flop on the tree of $source"
  }
  set leaf NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "[$memory getName]: the leaf net [$best getName] has no buffer driver"
  }
  set parent [[$leaf findITerm A] getNet]
  set name [$memory getName]_[[$memory_pin getMTerm] getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $memory_pin connect $net
  set width [[$leaf getMaster] getWidth]
  $buffer setLocation [expr {int($x) - $width - 2000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$memory getName]/[[$memory_pin getMTerm] getName] clock from [$parent getName]"
}
detailed_placement

# the free flops of each leaf go behind one buffer, which stands in for the
# gate delay in front of the gated flops
set free_buffers 0
foreach net [$block getNets] {
  set leaf NULL
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]] || [llength $flops] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $free_clock_buffer] [$net getName]_free]
  set free_net [odb::dbNet_create $block [$net getName]_free]
  $free_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $free_net
  set xs {}
  set ys {}
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $free_net
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $buffer setPlacementStatus PLACED
  incr free_buffers
}
puts "free flop buffers: $free_buffers"
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# a level may balance its port registers' clock leaves (ports other than the
# listed ones)
if {[info exists port_clock_skip]} {
  source flow/port_clocks.tcl
  balance_port_clocks $port_clock_skip $out/reports/port_clocks.txt
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $partitions] > 0} {
  balance_partition_clocks
}
set report $out/reports/cts.txt
set channel [open $report w]
puts $channel "after the tree"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
  -format full_clock_expanded > $out/reports/cts_tree_hold.txt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  -format full_clock_expanded > $out/reports/cts_tree_setup.txt
write_stage 5_0_tree

# a level may give the inputs whose data may change at the mean clock arrival
# one sized hold cell each, ahead of the timing repair
if {[info exists port_hold_ports]} {
  source flow/port_hold.tcl
  place_port_hold_cells $port_hold_ports $port_hold_margin $port_hold_guard $out/reports/port_hold.txt
}

# timing repair
repair_timing -setup -skip_last_gasp -max_utilization $repair_max_utilization
# a level may free hold buffer cells that the dont-use list bars
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
}
# the port hold cells are free to the hold repair, which otherwise finds no
# load to buffer on a port buffer whose only load is a kept cell (RSZ-3009)
set kept_hold_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend kept_hold_cells $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent 40
foreach inst $kept_hold_cells {
  $inst setDoNotTouch 1
}
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
}
# a level's closure settings may let the legalizer move the repair buffers
# further than its default reach (um)
if {[info exists repair_displacement]} {
  detailed_placement -max_displacement $repair_displacement
} else {
  detailed_placement
}
optimize_mirroring
global_connect
write_stage 5_cts

# reports
estimate_parasitics -placement
set channel [open $report a]
puts $channel "after repair"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $out/reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  -fields {fanout capacitance slew} > $out/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $out/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.txt

check_placement -verbose
check_supplies
