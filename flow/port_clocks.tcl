# port registers' clock leaves balanced after the tree is built. A port budget
# counts from the mean clock arrival at all the registers, so a port register
# clocked late needs hold delay at its input and one clocked early loses setup.
# On the slice's tree of R25 the store registers stood a median 17 ps after
# that mean at SS and the grant registers 34 ps before it, which cost the
# store inputs hold buffers and the grant input 83 ps of its setup.
#
# Each leaf driver (clock gate, free-flop buffer or leaf buffer) of a port
# register whose registers arrive early gets delay buffers in front of it, on
# the sum of the slow corner's late and the fast corner's early arrival as the
# partitions' branches are balanced, until it is within the tolerance of its
# goal: the mean sum over all registers, as the port budgets count it.

set port_clock_delay_cell BUFx2_ASAP7_75t_L
set port_clock_tolerance 15.0
set port_clock_steps 8

# the flops that a port reaches through combinational cells, forward from an
# input and backward from an output, by the database's connectivity
proc port_clock_registers {skip} {
  set block [ord::get_db_block]
  set regs [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped [expr {$name in $skip}]
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            set term [[$iterm getMTerm] getName]
            if {($input && $term eq "D") || (!$input && $term eq "QN")} {
              dict set regs [$inst getName] $inst
            }
            continue
          }
          if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $regs]
}

proc clock_sum {pin} {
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

proc leaf_driver_input {inst} {
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach term {CLK A} {
        set input [$driver findITerm $term]
        if {$input ne "NULL"} {
          return $input
        }
      }
    }
  }
  return ""
}

# the mean sum over every register's clock pin, gates and macros left out
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [clock_sum $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc balance_port_clocks {skip report} {
  set block [ord::get_db_block]
  set names [port_clock_registers $skip]
  if {[llength $names] == 0} {
    error "port clock balance: no port registers"
  }
  # registers' clock pins by the input pin of their leaf driver
  set leaves [dict create]
  set undriven 0
  foreach inst $names {
    set input [leaf_driver_input $inst]
    if {$input eq ""} {
      incr undriven
      continue
    }
    dict lappend leaves [list [[$input getInst] getName] [[$input getMTerm] getName]] \
      [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
  }
  set channel [open $report w]
  puts $channel "port clock balance: [llength $names] port registers on [dict size $leaves] leaf drivers ($undriven with no leaf driver), sums of the slow late and fast early arrival in ps"
  if {[dict size $leaves] == 0} {
    close $channel
    error "port clock balance: no port register has a leaf driver"
  }
  set target ""
  set inserted_total 0
  for {set step 0} {$step <= $::port_clock_steps} {incr step} {
    estimate_parasitics -placement
    set sums {}
    set leaf_sums [dict create]
    dict for {key regs} $leaves {
      set values [lmap pin $regs {clock_sum $pin}]
      lappend sums {*}$values
      dict set leaf_sums $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set sorted [lsort -real $sums]
    set n [llength $sorted]
    if {$target eq ""} {
      set target [register_clock_mean]
      puts $channel [format "goal: mean of all registers %.1f" $target]
    }
    puts $channel [format "step %d: min %.1f p10 %.1f median %.1f p90 %.1f max %.1f" $step \
      [lindex $sorted 0] [lindex $sorted [expr {$n / 10}]] [lindex $sorted [expr {$n / 2}]] \
      [lindex $sorted [expr {$n * 9 / 10}]] [lindex $sorted end]]
    if {$step == $::port_clock_steps} break
    set inserted 0
    dict for {key value} $leaf_sums {
      if {$value < $target - $::port_clock_tolerance} {
        lassign $key inst_name term
        set iterm [[$block findInst $inst_name] findITerm $term]
        port_clock_delay $iterm port_clock_delay_${inserted_total}
        incr inserted
        incr inserted_total
      }
    }
    if {$inserted == 0} break
  }
  puts $channel "delay buffers: $inserted_total"
  close $channel
  puts "port clock balance: $inserted_total delay buffers on [dict size $leaves] leaf drivers"
}

# a delay buffer in front of a clock input, on its present net
proc port_clock_delay {iterm name} {
  set block [ord::get_db_block]
  set base $name
  for {set k 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr k} {
    set name ${base}_$k
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_clock_delay_cell] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max(int($x) - 1000, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
