namespace eval scan_stitch {
  variable block
  variable dbu
  variable reports
  variable clock_roots
  variable enable_roots
  variable partition_chains
}

proc scan_stitch::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc scan_stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_stitch::is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_stitch::is_first_stage {name} {
  return [string match *first_stage* $name]
}

# 1 for a buffer, -1 for an inverter, 0 for anything else
proc scan_stitch::repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 1
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return -1
  }
  return 0
}

proc scan_stitch::signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through repeaters and clock gates
proc scan_stitch::clock_root {net} {
  variable clock_roots
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  set source [driver $net]
  if {[string match *dbBTerm* $source]} {
    set root [$source getName]
  } elseif {$source ne "NULL"} {
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[repeater_kind $inst] != 0} {
      set root [clock_root [[signal_iterm $inst in] getNet]]
    }
  }
  set clock_roots($name) $root
  return $root
}

# port behind an enable pin, through buffers only
proc scan_stitch::enable_root {net} {
  variable enable_roots
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists enable_roots($name)]} {
    return $enable_roots($name)
  }
  set root ""
  set source [driver $net]
  if {[string match *dbBTerm* $source]} {
    set root [$source getName]
  } elseif {$source ne "NULL" && [repeater_kind [$source getInst]] == 1} {
    set root [enable_root [[signal_iterm [$source getInst] in] getNet]]
  }
  set enable_roots($name) $root
  return $root
}

# tie cell driving a net, with any buffers between, or nothing when the net
# carries anything else
proc scan_stitch::constant_driver {net} {
  set cells {}
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      return {}
    }
    set inst [$source getInst]
    if {[llength [$net getITerms]] != ([llength $cells] == 0 ? 1 : 2)} {
      return {}
    }
    lappend cells $inst
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $cells
    }
    if {[repeater_kind $inst] != 1} {
      return {}
    }
    set net [[signal_iterm $inst in] getNet]
  }
}

proc scan_stitch::output_net {iterm} {
  variable block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::link {net flop} {
  set input [$flop findITerm SI]
  $input disconnect
  $input connect $net
}

# a group runs out along one half and back along the other, so that it starts
# and ends on the same side, in whichever of the eight orientations needs the
# least wire from start to end
proc scan_stitch::order {flops start end} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach flop $flops {
    lappend points [concat [list $flop] [location $flop]]
  }
  set best {}
  set best_length Inf
  foreach swap {0 1} {
    foreach flip_x {1 -1} {
      foreach flip_y {1 -1} {
        set turned {}
        foreach point $points {
          lassign $point flop x y
          if {$swap} {
            lassign [list $y $x] x y
          }
          lappend turned [list $flop [expr {$flip_x * $x}] [expr {$flip_y * $y}]]
        }
        set sequence [u_sequence $turned]
        set length [distance $start [location [lindex $sequence 0]]]
        set previous [lindex $sequence 0]
        foreach flop [lrange $sequence 1 end] {
          set length [expr {$length + [distance [location $previous] [location $flop]]}]
          set previous $flop
        }
        set length [expr {$length + [distance [location $previous] $end]}]
        if {$length < $best_length} {
          set best $sequence
          set best_length $length
        }
      }
    }
  }
  return [untangle $best $start $end]
}

# reversal of short stretches
proc scan_stitch::untangle {sequence start end} {
  set window 24
  set points [concat [list $start] [lmap flop $sequence {location $flop}] [list $end]]
  set flops [concat [list {}] $sequence [list {}]]
  set last [expr {[llength $points] - 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 1} {$i < $last} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      set head [lindex $points $i]
      set limit [expr {min($last, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $limit} {incr j} {
        set tail [lindex $points $j]
        set after [lindex $points [expr {$j + 1}]]
        set change [expr {[distance $before $tail] + [distance $head $after] -
          [distance $before $head] - [distance $tail $after]}]
        if {$change < 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set flops [lreplace $flops $i $j {*}[lreverse [lrange $flops $i $j]]]
          set head [lindex $points $i]
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return [lrange $flops 1 end-1]
}

# area of the occupied 5 um bins, which follows a wedge or a group broken by
# macros better than the bounding box does
proc scan_stitch::occupied_area {points} {
  variable dbu
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach point $points {
    dict set bins [expr {[lindex $point 1] / $bin}],[expr {[lindex $point 2] / $bin}] 1
  }
  return [expr {double([dict size $bins]) * $bin * $bin}]
}

# points {flop x y}, up the left half and down the right half in rows of
# sqrt(3 A / n), which balances the wire along the rows against the zigzag
# within one
proc scan_stitch::u_sequence {points} {
  variable dbu
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set sequence {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
    if {[llength $part] == 0} {
      continue
    }
    set row [expr {max(0.27 * $dbu, sqrt(3.0 * [occupied_area $part] / [llength $part]))}]
    set y0 [tcl::mathfunc::min {*}[lmap point $part {lindex $point 2}]]
    set rows [dict create]
    foreach point $part {
      dict lappend rows [expr {int(([lindex $point 2] - $y0) / $row)}] $point
    }
    set indices [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set indices [lreverse $indices]
    }
    set forward 1
    foreach index $indices {
      set members [lsort -integer -index 1 [dict get $rows $index]]
      if {!$forward} {
        set members [lreverse $members]
      }
      foreach point $members {
        lappend sequence [lindex $point 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $sequence
}

# runs of the given sizes by angle about a point, where the circle opens at its
# widest gap so that no run wraps around
proc scan_stitch::split_by_angle {flops centre sizes} {
  lassign $centre cx cy
  set angles {}
  foreach flop $flops {
    lassign [location $flop] x y
    lappend angles [list $flop [expr {atan2($y - $cy, $x - $cx)}]]
  }
  set angles [lsort -real -index 1 $angles]
  set count [llength $angles]
  set gap_end 0
  set widest -1.0
  for {set i 0} {$i < $count} {incr i} {
    set here [lindex $angles $i 1]
    set before [lindex $angles [expr {($i + $count - 1) % $count}] 1]
    set gap [expr {$i == 0 ? $here - $before + 2 * acos(-1) : $here - $before}]
    if {$gap > $widest} {
      set widest $gap
      set gap_end $i
    }
  }
  set angles [concat [lrange $angles $gap_end end] [lrange $angles 0 [expr {$gap_end - 1}]]]
  set runs {}
  set next 0
  foreach size $sizes {
    lappend runs [lmap item [lrange $angles $next [expr {$next + $size - 1}]] {lindex $item 0}]
    incr next $size
  }
  return $runs
}

# shortest chains first
proc scan_stitch::fill_levels {bases total} {
  set counts [lrepeat [llength $bases] 0]
  for {set n 0} {$n < $total} {incr n} {
    set lowest 0
    for {set i 1} {$i < [llength $bases]} {incr i} {
      if {[lindex $bases $i] + [lindex $counts $i] < [lindex $bases $lowest] + [lindex $counts $lowest]} {
        set lowest $i
      }
    }
    lset counts $lowest [expr {[lindex $counts $lowest] + 1}]
  }
  return $counts
}

# a synchronizer's first stage must not unload straight to a scan output, so
# the last flop that is not one moves to the end of the chain
proc scan_stitch::avoid_first_stage_end {sequence} {
  for {set i [expr {[llength $sequence] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [[lindex $sequence $i] getName]]} {
      set flop [lindex $sequence $i]
      return [concat [lreplace $sequence $i $i] [list $flop]]
    }
  }
  return $sequence
}

# chains of a partition, from its own scan report beside this level's
proc scan_stitch::read_partition_report {partition} {
  variable partition_chains
  variable reports
  set path [file join [file dirname [file dirname $reports]] $partition reports scan_chains.txt]
  if {![file exists $path]} {
    error "scan stitch: no scan report for $partition at $path"
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+\d+\s+(odd|even)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> chain length parity domain first last]} {
      set partition_chains($partition,$chain) [list $length [expr {$parity eq "odd"}] $first $last]
    }
  }
  close $channel
  if {![info exists partition_chains($partition,0)]} {
    error "scan stitch: $path lists no chains"
  }
}

# scan flop, partition scan input or scan output behind a net
proc scan_stitch::successors {net inverted {seen {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list flop $iterm $inverted]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $inverted]
      }
    } elseif {[set kind [repeater_kind $inst]] != 0} {
      set output [signal_iterm $inst out]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        set next_inverted [expr {$kind < 0 ? !$inverted : $inverted}]
        lappend found {*}[successors [$output getNet] $next_inverted $seen]
      }
    }
  }
  return $found
}

# {length own parity domain first last wire members} of chain k
proc scan_stitch::walk {k} {
  variable block
  variable dbu
  variable partition_chains
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  set from [pin_location $port]
  set length 0
  set own 0
  set parity 0
  set domain ""
  set first ""
  set last ""
  set wire 0
  set members {}
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "scan stitch: chain $k breaks after [expr {$last eq "" ? "scan_in\[$k\]" : $last}]"
    }
    set next [successors $net 0]
    if {[llength $next] != 1} {
      set what [expr {[llength $next] == 0 ? "breaks" : "forks"}]
      error "scan stitch: chain $k $what at net [$net getName]"
    }
    lassign [lindex $next 0] kind object inverted
    set parity [expr {$parity ^ $inverted}]
    set wire [expr {$wire + [distance $from [pin_location $object]]}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$k\]"} {
        error "scan stitch: chain $k ends on [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    set key $name/[[$object getMTerm] getName]
    if {[dict exists $visited $key]} {
      error "scan stitch: chain $k loops at $key"
    }
    dict set visited $key 1
    if {$kind eq "flop"} {
      set here [clock_root [[$inst findITerm CLK] getNet]]
      set tail $name
      set head $name
      incr length
      incr own
      set parity [expr {!$parity}]
      lappend members $name
      set output [$inst findITerm QN]
    } else {
      set partition [[$inst getMaster] getName]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
      if {![info exists partition_chains($partition,$index)]} {
        read_partition_report $partition
      }
      lassign $partition_chains($partition,$index) count odd head tail
      set head $name/$head
      set tail $name/$tail
      set here [clock_root [[$inst findITerm clk] getNet]]
      incr length $count
      set parity [expr {$parity ^ $odd}]
      set output [$inst findITerm "scan_out\[$index\]"]
    }
    if {$domain eq ""} {
      set domain $here
      set first $head
    } elseif {$here ne $domain} {
      error "scan stitch: chain $k crosses from $domain to [expr {$here eq "" ? "no clock" : $here}] at $name"
    }
    set last $tail
    set from [pin_location $output]
    set net [$output getNet]
  }
  return [list $length $own [expr {$parity ? "odd" : "even"}] $domain $first $last \
    [expr {double($wire) / $dbu}] $members]
}

# partition scan output that drives scan_out[k], through repeaters
proc scan_stitch::tail_pin {k} {
  variable block
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      error "scan stitch: scan_out\[$k\] is driven by no partition pin"
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isBlock]} {
      return $source
    }
    if {[repeater_kind $inst] == 0} {
      error "scan stitch: scan_out\[$k\] is driven by [$inst getName], not by a partition pin"
    }
    set net [[signal_iterm $inst in] getNet]
  }
}

proc scan_stitch::run {} {
  variable block
  variable dbu
  variable reports
  variable clock_roots
  variable enable_roots
  variable partition_chains
  array unset clock_roots
  array unset enable_roots
  array unset partition_chains
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level $::env(LEVEL)
  set reports [expr {[info exists ::out] ? "$::out/reports" : "build/$level/reports"}]
  set buffer [expr {[info exists ::buffer_cell] ? $::buffer_cell : "BUFx2_ASAP7_75t_L"}]

  # chains by their scan ports
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
      if {[$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
        error "scan stitch: scan_in\[$k\] has no scan_out\[$k\]"
      }
      lappend chains $k
    }
  }
  set chains [lsort -integer $chains]
  if {[llength $chains] == 0} {
    error "scan stitch: $level has no scan ports"
  }

  # flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan stitch: the clock of [$inst getName] traces back to no port"
    }
    dict lappend domains $root $inst
  }

  # partition pins behind the scan inputs
  set joins [dict create]
  set free {}
  foreach k $chains {
    set pins [lmap item [successors [[$block findBTerm "scan_in\[$k\]"] getNet] 0] {
      if {[lindex $item 0] ne "block"} continue
      lindex $item 1
    }]
    if {[llength $pins] == 1} {
      dict set joins $k [lindex $pins 0]
    } elseif {[llength $pins] == 0} {
      lappend free $k
    } else {
      error "scan stitch: scan_in\[$k\] reaches [llength $pins] partition pins"
    }
  }

  # flops go behind the partition chains of their domain, between the last
  # partition scan output of a chain and its scan_out port, so that every
  # partition scan input keeps the connection that the RTL gives it. Tail pins
  # closer than 20 um share their flops so that the shorter chains take more,
  # because the tracker's pins stand 0.2 um apart
  set segments [dict create]
  set joined_domains {}
  set base [dict create]
  set tails [dict create]
  dict for {k pin} $joins {
    set inst [$pin getInst]
    set domain [clock_root [[$inst findITerm clk] getNet]]
    dict set base $k [lindex [walk $k] 0]
    dict set tails $k [tail_pin $k]
    dict lappend joined_domains $domain $k
  }
  dict for {domain members} $joined_domains {
    if {![dict exists $domains $domain]} {
      continue
    }
    set clusters {}
    foreach k $members {
      set here [pin_location [dict get $tails $k]]
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        set cluster [lindex $clusters $i]
        if {[distance $here [pin_location [dict get $tails [lindex $cluster 0]]]] < 20 * $dbu} {
          lset clusters $i [concat $cluster [list $k]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $k]
      }
    }
    set shares [lrepeat [llength $clusters] {}]
    foreach flop [dict get $domains $domain] {
      set here [location $flop]
      set nearest 0
      set nearest_distance Inf
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        set there [pin_location [dict get $tails [lindex $clusters $i 0]]]
        if {[distance $here $there] < $nearest_distance} {
          set nearest $i
          set nearest_distance [distance $here $there]
        }
      }
      lset shares $nearest [concat [lindex $shares $nearest] [list $flop]]
    }
    foreach cluster $clusters share $shares {
      if {[llength $share] == 0} {
        continue
      }
      set counts [fill_levels [lmap k $cluster {dict get $base $k}] [llength $share]]
      set centre [pin_location [dict get $tails [lindex $cluster 0]]]
      foreach k $cluster run [split_by_angle $share $centre $counts] {
        dict set segments $k $run
      }
    }
    dict unset domains $domain
  }

  # chains without a partition
  if {[dict size $domains] > 1} {
    error "scan stitch: domains [dict keys $domains] are left for chains $free"
  }
  if {[dict size $domains] == 1} {
    if {[llength $free] == 0} {
      error "scan stitch: no free chain for domain [dict keys $domains]"
    }
    set flops [lindex [dict values $domains] 0]
    set centre {0 0}
    foreach k $free {
      foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
        set centre [lmap a $centre b [pin_location [$block findBTerm $name]] {expr {$a + $b}}]
      }
    }
    set centre [lmap a $centre {expr {$a / (2 * [llength $free])}}]
    set total [llength $flops]
    set counts [lmap k $free {expr {$total / [llength $free]}}]
    for {set i 0} {$i < $total % [llength $free]} {incr i} {
      lset counts $i [expr {[lindex $counts $i] + 1}]
    }
    foreach k $free run [split_by_angle $flops $centre $counts] {
      dict set segments $k $run
    }
  }

  # stitching
  dict for {k flops} $segments {
    if {[llength $flops] == 0} {
      continue
    }
    set port [$block findBTerm "scan_in\[$k\]"]
    set end [pin_location [$block findBTerm "scan_out\[$k\]"]]
    if {[dict exists $joins $k]} {
      # the tail pin gets a net of its own into the first flop, and the last
      # flop drives the tail's old net through a buffer, because its own
      # output net carries its function
      set tail [dict get $tails $k]
      set exit [$tail getNet]
      set entry [odb::dbNet_create $block "scan_tail_$k"]
      $tail disconnect
      $tail connect $entry
      set start [pin_location $tail]
    } else {
      # the scan input gets its port buffer here, since the port had no load
      # when the ports were buffered: the slice's scan_in[0] met its first
      # flop straight from the pin (run S26)
      set start [pin_location $port]
      set entry [odb::dbNet_create $block "scan_in_buffered_$k"]
      set input [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_in_buffer_$k"]
      set core [$block getCoreArea]
      $input setLocation \
        [expr {min(max(int([lindex $start 0]), [$core xMin]), [$core xMax] - [[$input getMaster] getWidth])}] \
        [expr {min(max(int([lindex $start 1]), [$core yMin]), [$core yMax] - [[$input getMaster] getHeight])}]
      $input setPlacementStatus PLACED
      [$input findITerm A] connect [$port getNet]
      [$input findITerm Y] connect $entry
    }
    set sequence [avoid_first_stage_end [order $flops $start $end]]
    set net $entry
    foreach flop $sequence {
      link $net $flop
      set net [output_net [$flop findITerm QN]]
    }
    if {[dict exists $joins $k]} {
      set last [lindex $sequence end]
      lassign [$last getLocation] x y
      set output [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$k"]
      $output setLocation $x $y
      $output setPlacementStatus PLACED
      [$output findITerm A] connect $net
      [$output findITerm Y] connect $exit
      continue
    }

    # the buffer stands where the tie stood, and is legalized with the repair
    # buffers later
    set exit [[$block findBTerm "scan_out\[$k\]"] getNet]
    set constant [constant_driver $exit]
    if {[llength $constant] == 0} {
      error "scan stitch: scan_out\[$k\] is not driven by a tie cell"
    }
    set nearest [lindex $constant 0]
    lassign [$nearest getLocation] x y
    set orient [$nearest getOrient]
    set names [lmap inst $constant {$inst getName}]
    foreach inst $constant {
      set inner [signal_iterm $inst out]
      if {[$inner getNet] ne $exit} {
        odb::dbNet_destroy [$inner getNet]
      }
      odb::dbInst_destroy $inst
    }
    set output [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$k"]
    $output setLocation $x $y
    $output setOrient $orient
    $output setPlacementStatus PLACED
    [$output findITerm A] connect $net
    [$output findITerm Y] connect $exit
    puts "scan stitch: [join $names {, }] on scan_out\[$k\] replaced by [$output getName]"
  }

  # checks
  set problems {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] || [string match ICG* $master]} {
      if {[enable_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend problems "[$inst getName] has SE off scan_en"
      }
    }
    if {[is_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL" &&
        [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      lappend problems "[$inst getName] has SI on its own QN"
    }
  }
  set rows {}
  set seen [dict create]
  foreach k $chains {
    if {[catch {walk $k} result]} {
      lappend problems $result
      continue
    }
    lassign $result length own parity domain first last wire members
    if {$length > 0 && [is_first_stage $last]} {
      lappend problems "chain $k ends on the synchronizer stage $last"
    }
    foreach name $members {
      dict set seen $name $k
    }
    lappend rows [list $k $length $own $parity $domain $first $last $wire]
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![dict exists $seen [$inst getName]]} {
      incr missing
      if {$missing <= 10} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
  if {$missing > 10} {
    lappend problems "[expr {$missing - 10}] more flops are on no chain"
  }

  # report
  file mkdir $reports
  set channel [open $reports/scan_chains.txt w]
  puts $channel "scan chains of $level"
  puts $channel ""
  puts $channel "Every scan flop inverts, so a chain of odd parity delivers scan_in inverted at"
  puts $channel "scan_out, one shift per flop later. Flops counts the whole chain, own counts"
  puts $channel "the flops of this level, and wire is the Manhattan length of this level's"
  puts $channel "chain connections from pin to pin."
  puts $channel ""
  puts $channel [format "%-5s %6s %6s %-6s %-6s %-44s %-44s %9s" chain flops own parity domain first last "wire (um)"]
  set total_wire 0.0
  set total_own 0
  foreach row $rows {
    lassign $row k length own parity domain first last wire
    puts $channel [format "%-5d %6d %6d %-6s %-6s %-44s %-44s %9.1f" $k $length $own $parity \
      [expr {$domain eq "" ? "-" : $domain}] [expr {$first eq "" ? "-" : $first}] \
      [expr {$last eq "" ? "-" : $last}] $wire]
    set total_wire [expr {$total_wire + $wire}]
    incr total_own $own
  }
  puts $channel ""
  puts $channel [format "%d chains, %d scan flops of this level stitched, wire %.1f um" [llength $rows] $total_own $total_wire]
  if {[llength $problems] > 0} {
    puts $channel ""
    puts $channel [join $problems \n]
  }
  close $channel
  puts "scan stitch: [llength $rows] chains, $total_own flops, wire [format %.1f $total_wire] um"
  if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 19] \n]
    error "scan stitch failed, see $reports/scan_chains.txt"
  }
}

scan_stitch::run
