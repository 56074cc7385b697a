set flat_load_only 1
source flow/flat_timing.tcl

# the specification sets no bound on skew between the levels, so 60 ps stands
# in until it does
set bound [setting PORT_SKEW_BOUND_PS 60]
set clock [setting PORT_SKEW_CLOCK clk]
set reports [setting FLAT_REPORTS]
file mkdir $reports
if {$clocks ne "propagated"} {
  error "clock arrivals need propagated clocks, and this run has $clocks clocks"
}
if {![llength [get_clocks -quiet $clock]]} {
  error "$sdc defines no clock $clock"
}

# clock gates are no sinks, and scan_en is a constant in every mode
set gate_cells {ICG*}
set skipped_interfaces {clock {scan enable}}

# late arrival of the active edge at each register of a set of pins
proc register_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $arrivals $name]} {
      continue
    }
    set gate 0
    foreach pattern $::gate_cells {
      if {[string match $pattern [get_property $inst ref_name]]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst] {
      if {![get_property $clock_pin is_register_clock]} {
        continue
      }
      if {$::clock ni [lmap object [get_property $clock_pin clocks] {get_full_name $object}]} {
        continue
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival ne "INF" && $arrival ne "-INF"} {
        dict set arrivals $name $arrival
      }
    }
  }
  return $arrivals
}

proc range {values} {
  if {![llength $values]} {
    return {- -}
  }
  list [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
}

set lines {}
set failed 0
set measured 0
set unmeasured 0
set worst_spread 0.0
set worst_place none
dict for {inst level} $partitions {
  set groups [dict create]
  foreach pin [get_pins $inst/*] {
    set interface [interface_of [$pin port_name]]
    if {$interface ni $skipped_interfaces} {
      dict lappend groups $interface $pin
    }
  }

  set inside_all {}
  dict for {interface pins} $groups {
    set reached [concat [get_fanin -to $pins -flat -startpoints_only] [get_fanout -from $pins -flat -endpoints_only]]
    set inside {}
    set outside {}
    dict for {name arrival} [register_arrivals $reached] {
      if {[string match $inst/* $name]} {
        lappend inside $arrival
      } else {
        lappend outside $arrival
      }
    }
    lassign [range $inside] inside_min inside_max
    lassign [range $outside] outside_min outside_max
    set all [concat $inside $outside]
    lappend inside_all {*}$inside

    if {![llength $all]} {
      set spread -
      set verdict "no register"
      incr unmeasured
    } else {
      set spread [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      set verdict [expr {$spread > $bound ? "FAIL" : "pass"}]
      if {$spread > $bound} {
        incr failed
      }
      if {$spread > $worst_spread} {
        set worst_spread $spread
        set worst_place "$inst [string map {" " _} $interface]"
      }
      incr measured
    }
    lappend lines [format "%-10s %-19s %5d %8s %8s %5d %8s %8s %8s %s" $inst [string map {" " _} $interface] \
      [llength $inside] $inside_min $inside_max [llength $outside] $outside_min $outside_max $spread $verdict]
  }

  if {[llength $inside_all]} {
    set mean [expr {[tcl::mathop::+ {*}$inside_all] / [llength $inside_all]}]
    lappend lines [format "%-10s %-19s %5d %8s %8s   mean insertion %.1f ps" $inst all_ports \
      [llength $inside_all] {*}[range $inside_all] $mean]
  }
}

# an interface with no register at either end has nothing to measure, such as
# scan ports before the chains are stitched, but a run that measures nothing fails
set summary [format "port skew %s: %d interfaces measured, %d failed, %d without registers, worst spread %.1f ps at %s, bound %s ps, corner %s, mode %s" \
  [expr {$failed || !$measured ? "FAIL" : "PASS"}] $measured $failed $unmeasured $worst_spread $worst_place \
  $bound $corner $mode]
set channel [open $reports/port_skew.txt w]
puts $channel "# late clock arrival (ps) from the $clock port at the registers on both sides of each partition interface"
puts $channel [format "%-10s %-19s %5s %8s %8s %5s %8s %8s %8s %s" instance interface inside min max outside min max spread result]
puts $channel [join $lines \n]
puts $channel $summary
close $channel
puts [join $lines \n]
puts $summary
