source flow/asap7.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  error "FLAT_CORNER is $corner, not slow or fast"
}
set mode [setting SIGNOFF_MODE func]
set top_module [setting FLAT_TOP_MODULE kohatu_psu]
set sdc [input_file [setting FLAT_SDC constraints/kohatu_psu.sdc]]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set partition_netlists [dict create]
set spef_files [dict create]
foreach level {top slice tracker} {
  if {$level ne "top"} {
    dict set partition_netlists $level [input_file [setting FLAT_[string toupper $level]_NETLIST]]
  }
  set variable FLAT_[string toupper $level]_SPEF
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set spef_files $level [input_file $::env($variable)]
  }
}

# one corner a session, because the latencies of several corners mix in one
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [cell_libs $kit_corner] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [input_file [macro_lib $macro $corner]]
}

# netlists, with the partitions read as modules rather than as their timing views
set netlists [dict create]
dict for {level path} $partition_netlists {
  set channel [open $path]
  set modules [lmap {line name} [regexp -all -inline -line {^\s*module\s+(\S+)\s*\(} [read $channel]] {set name}]
  close $channel
  if {![llength $modules]} {
    error "$path holds no module"
  }
  dict set netlists $level [dict create path $path modules $modules]
  read_verilog $path
}
read_verilog $top_netlist
if {![link_design $top_module]} {
  error "$top_module does not link"
}

# taps and fill have no timing view and link as empty black boxes, while any
# other cell without a view stops the run
set physical [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    error "[get_full_name $inst] ($cell) has no timing view"
  }
  dict incr physical $cell
}
dict for {cell count} $physical {
  puts "left out, no timing view and no pins: $count $cell"
}

# partition instances, and the level each one was read from
set partitions [dict create]
foreach inst [get_cells *] {
  if {![get_property $inst is_hierarchical]} {
    continue
  }
  set module [get_property $inst ref_name]
  dict for {level netlist} $netlists {
    if {$module in [dict get $netlist modules]} {
      dict set partitions [get_full_name $inst] $level
    }
  }
}
dict for {level netlist} $netlists {
  if {$level ni [dict values $partitions]} {
    error "$top_module has no instance of a module from [dict get $netlist path]"
  }
}

# parasitics, each partition's under every instance of it
dict for {level path} $spef_files {
  if {$level eq "top"} {
    if {![read_spef $path]} {
      error "cannot read $path"
    }
    continue
  }
  dict for {inst inst_level} $partitions {
    if {$inst_level eq $level && ![read_spef -path $inst $path]} {
      error "cannot read $path for $inst"
    }
  }
}
set spefs [dict keys $spef_files]

# clocks are ideal unless parasitics are read, since only levels with clock
# trees have been extracted
set clocks [setting FLAT_CLOCKS [expr {[llength $spefs] ? "propagated" : "ideal"}]]
if {$clocks ni {ideal propagated}} {
  error "FLAT_CLOCKS is $clocks, not ideal or propagated"
}

# the port budgets are taken from the mean register arrival, so the tree must
# be declared before the constraints are read
set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {![llength [all_clocks]]} {
  error "$sdc defines no clock"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# partition ports by interface
set interface_patterns {
  ft_ret_* {feedthrough return}
  ft_* feedthrough
  in_* {store port}
  out_* {put stream}
  upd_* {update port}
  sig_* {signal writes}
  ack_* {acknowledgment ports}
  cfg_* {configuration and status}
  sts_* {configuration and status}
  rst_n reset
  scan_en {scan enable}
  scan_* scan
  clk clock
}

proc interface_of {port} {
  regsub {\[\d+\]$} $port {} port
  foreach {pattern name} $::interface_patterns {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return $port
}

if {[info exists flat_load_only] && $flat_load_only} {
  return
}

set reports [setting FLAT_REPORTS]
file mkdir $reports
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]

# whole design
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/paths.txt
set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
set violations [sta::endpoint_violation_count $side]

# boundary pins, where a pin's slack is taken on the partition's side of it
proc leaf_slack {pins side} {
  set worst INF
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set boundary {}
set pin_lines {}
set interface_slack [dict create]
dict for {inst level} $partitions {
  foreach pin [get_pins $inst/*] {
    set port [$pin port_name]
    set interface [interface_of $port]
    if {$interface eq "clock"} {
      continue
    }
    lappend boundary $pin
    set term [$pin term]
    set slack INF
    if {$term ne "NULL" && [$term net] ne "NULL"} {
      set slack [leaf_slack [get_pins -quiet -of_objects [$term net]] $side]
    }
    lappend pin_lines [format "%-40s %-20s %s" [get_full_name $pin] [string map {" " _} $interface] \
      [expr {$slack eq "INF" ? "none" : [format %.1f $slack]}]]
    set key [list $inst $interface]
    dict lappend interface_slack $key $slack
  }
}
if {![llength $boundary]} {
  error "the partitions have no ports"
}

set channel [open $reports/boundary_pins.txt w]
puts $channel "# $check slack (ps) on the partition side of every partition pin, none where no path is timed"
puts $channel [join $pin_lines \n]
close $channel

set channel [open $reports/interfaces.txt w]
puts $channel [format "%-12s %-20s %6s %6s %8s %8s" instance interface pins timed worst failing]
set boundary_wns INF
dict for {key slacks} $interface_slack {
  lassign $key inst interface
  set timed [lsearch -all -inline -not $slacks INF]
  set failing [llength [lmap slack $timed {if {$slack >= 0} continue; set slack}]]
  set worst [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : "none"}]
  if {$worst ne "none" && ($boundary_wns eq "INF" || $worst < $boundary_wns)} {
    set boundary_wns $worst
  }
  puts $channel [format "%-12s %-20s %6d %6d %8s %8d" $inst [string map {" " _} $interface] \
    [llength $slacks] [llength $timed] [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $failing]
}
close $channel

report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/boundary_paths.txt

# one line that the wrapper reads, written last so that it marks a whole run
set channel [open $reports/summary.txt w]
puts $channel [format "mode %s corner %s check %s clocks %s parasitics %s wns %s tns %s violations %d boundary_wns %s" \
  $mode $corner $check $clocks [expr {[llength $spefs] ? [join $spefs ,] : "none"}] $wns $tns $violations \
  [expr {$boundary_wns eq "INF" ? "none" : [format %.1f $boundary_wns]}]]
close $channel
