# The top's clock to its partitions.
#
# Each partition's registers stand at its clock pin's latency plus the
# partition's own insertion delay, which its slow timing view gives as the
# minimum and maximum clock tree path of its clock pin. On one tree with the
# top's registers, the tree builder clocked the top's registers 465 ps after
# the slice pins (run T19), well past the slice's registers. So the partition
# pins stay off the tree builder's net, and afterwards each gets a buffer
# beside it on the clock port's net, whose long wires are then buffered. The
# two are balanced by delay buffers, in front of the top tree's root buffer or
# of a partition pin, until the top's registers meet the partitions' mean
# register latency. The top's tree speeds up more from the slow corner to the
# fast one than a partition's does, so the balance is struck on the sum of the
# two corners' arrivals, and each corner is left with half the difference.

set partition_delay_cell BUFx4_ASAP7_75t_L
set partition_pin_cell BUFx12_ASAP7_75t_L
# short wire between repeaters keeps the port's wire mostly cell delay, which
# scales between the corners as the partitions' own trees do
set partition_wire_length 50
set partition_balance_tolerance 20.0
set partition_balance_steps 40
# a level may set a partition's registers ahead of the top's (negative, ps
# on the sum of the two corners) or behind them, by instance
if {![info exists partition_clock_offsets]} {
  set partition_clock_offsets {}
}

# the partition clock pins on a net
proc partition_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] in $::partitions} {
      lappend pins $iterm
    }
  }
  return $pins
}

# takes the partition clock pins off the clock port's net until the tree is
# built. A buffer left on that net makes the tree builder skip it (CTS-0105).
proc detach_partition_clocks {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    error "the top has no clk port"
  }
  set net [$port getNet]
  set ::partition_clock_net $net
  set ::partition_clock_pins [partition_clock_pins $net]
  if {[llength $::partition_clock_pins] != 5} {
    error "[llength $::partition_clock_pins] partition clock pins on [$net getName], where four slices and the tracker need 5"
  }
  foreach iterm $::partition_clock_pins {
    $iterm disconnect
  }
  return {}
}

# each partition pin gets a buffer beside it on the clock port's net, whose
# long wires are then buffered as the tree builder buffers its own root wire
proc attach_partition_clocks {} {
  set block [ord::get_db_block]

  # the tree builder's repeaters on the port's wire go, so that one repair
  # buffers the wire to the top's tree and to the partitions alike
  set net $::partition_clock_net
  set removed 0
  while {1} {
    set repeater NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
        set repeater $inst
        break
      }
    }
    if {$repeater eq "NULL"} {
      break
    }
    set output [[$repeater findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $repeater} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock port wire: $removed repeaters removed"

  set master [[ord::get_db] findMaster $::partition_pin_cell]
  foreach iterm $::partition_clock_pins {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $master [$inst getName]_clk_buffer]
    set net [odb::dbNet_create $block [$inst getName]_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $::partition_clock_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[$inst getName]: no location for its clock pin"
    }
    place_near $buffer $x $y
  }
  detailed_placement
  estimate_parasitics -placement
  set others [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL}]
  set_dont_use $others
  repair_clock_nets -max_wire_length $::partition_wire_length
  unset_dont_use $others
  set_dont_use $::dont_use_cells
  detailed_placement
}

# an unplaced cell goes near a point, inside the core, for legalisation
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the mean of the clock pin's minimum and maximum clock tree path, rising, in
# one of the partition's timing views
proc partition_insertion {partition corner} {
  set file build/$partition/${partition}_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "$file: no $type for the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the late rising arrival, which is the slow corner's, plus the early one,
# which is the fast corner's
proc arrival_sum {pin} {
  set sum 0.0
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrival [get_property $pin $property]
    if {$arrival eq "INF" || $arrival eq "-INF" || $arrival eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return $sum
}

# mean arrival sum at the top's own clk registers, gates left out
proc top_register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {$ref in $::partitions || [string match ICG* $ref]} {
      continue
    }
    set total [expr {$total + [arrival_sum $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no top register on clk"
  }
  return [expr {$total / $count}]
}

# puts a delay buffer in front of a load pin, on its present net
proc insert_delay {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::partition_delay_cell] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  lassign [$iterm getAvgXY] found x y
  place_near $buffer [expr {$x - 1000}] $y
}

# the input of the tree builder's root buffer of the top's register tree, or
# of the last delay buffer put in front of it
proc top_tree_input {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_[$::partition_clock_net getName]]
  if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_[$::partition_clock_net getName] of the top's register tree"
  }
  return [$root findITerm A]
}

# the drivers from a pin back to the clock port, with their places in um
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lassign [$driver getLocation] x y
    lappend path [format "%s %s (%.1f %.1f)" [$driver getName] [[$driver getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc balance_partition_clocks {} {
  set block [ord::get_db_block]
  attach_partition_clocks
  set insertion {}
  foreach partition $::partitions {
    dict set insertion $partition [expr {[partition_insertion $partition slow] + \
      [partition_insertion $partition fast]}]
  }
  set report $::out/reports/partition_clocks.txt
  set channel [open $report w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      puts $channel "[$inst getName]/clk from:"
      foreach step [clock_path [$inst findITerm clk]] {
        puts $channel "  $step"
      }
    }
  }
  puts $channel "partition clock balance on the sum of the slow corner's late and the fast corner's early rising arrival, in ps"
  puts $channel "offsets: $::partition_clock_offsets"
  set top_delays 0
  set pin_delays [dict create]
  # the target is the latest group before any delay, since a delay buffer
  # overshoots by up to its own delay and a moving target would ratchet up
  set target ""
  for {set step 0} {1} {incr step} {
    estimate_parasitics -placement
    set top [top_register_latency]
    set latest $top
    set registers [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::partitions} {
        continue
      }
      set iterm [$inst findITerm clk]
      set pin [get_pins [$inst getName]/clk]
      set at [expr {[arrival_sum $pin] + [dict get $insertion [[$inst getMaster] getName]]}]
      set offset [expr {[dict exists $::partition_clock_offsets [$inst getName]] ? \
        [dict get $::partition_clock_offsets [$inst getName]] : 0.0}]
      dict set registers [$inst getName] [list $iterm [arrival_sum $pin] $at [expr {$at - $offset}]]
      set latest [expr {max($latest, $at - $offset)}]
    }
    if {$target eq ""} {
      set target $latest
      puts $channel [format "target %.1f" $target]
    }
    set line [format "step %d: top registers %.1f" $step $top]
    dict for {name entry} $registers {
      append line [format ", %s pin %.1f registers %.1f" $name [lindex $entry 1] [lindex $entry 2]]
    }
    puts $line
    puts $channel $line
    if {$step >= $::partition_balance_steps} {
      close $channel
      error "the partition clock branch did not balance in $step steps"
    }
    set inserted 0
    if {$top < $target - $::partition_balance_tolerance} {
      insert_delay [top_tree_input] clk_top_delay_$top_delays
      incr top_delays
      set inserted 1
    }
    dict for {name entry} $registers {
      lassign $entry iterm pin_arrival at aligned
      if {$aligned < $target - $::partition_balance_tolerance} {
        dict incr pin_delays $name
        insert_delay $iterm ${name}_clk_delay_[dict get $pin_delays $name]
        set inserted 1
      }
    }
    if {!$inserted} {
      break
    }
  }
  puts $channel "delay buffers: $top_delays in front of the top's register tree, [dict size $pin_delays] partitions with their own: $pin_delays"
  close $channel
  detailed_placement
  estimate_parasitics -placement

  # the store and acknowledgment ports abut the partition pins, so a repair
  # buffer on their nets has no row to stand in, and their hold stays with
  # the partitions' port budgets
  set held 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::unbuffered_ports {
      if {[string match $pattern [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
        incr held
        break
      }
    }
  }
  puts "$held port nets held from repair"
}
