set database $::env(BUS_PLAN_DB)
set output $::env(BUS_PLAN_OUT)
set slack_report $::env(BUS_PLAN_SLACK)
set run $::env(BUS_PLAN_RUN)

# segments by the partition pins that define them, everything else is traced
set segments {
  {store port 0} {u_slice0 {in_*}}
  {store port 1} {u_slice1 {in_*}}
  {store port 2, entry} {u_slice0 {ft_in* ft_ret_out}}
  {store port 3, entry} {u_slice1 {ft_in* ft_ret_out}}
  {store port 2, feedthrough} {u_slice0 {ft_out* ft_ret_in}}
  {store port 3, feedthrough} {u_slice1 {ft_out* ft_ret_in}}
  {put stream 0, feedthrough} {u_slice0 {out_*}}
  {put stream 1, feedthrough} {u_slice1 {out_*}}
  {put stream 0} {u_slice2 {ft_out* ft_ret_in}}
  {put stream 1} {u_slice3 {ft_out* ft_ret_in}}
  {put stream 2} {u_slice2 {out_*}}
  {put stream 3} {u_slice3 {out_*}}
  {update port 0} {u_slice0 {upd_*}}
  {update port 1} {u_slice1 {upd_*}}
  {update port 2} {u_slice2 {upd_*}}
  {update port 3} {u_slice3 {upd_*}}
  {signal writes} {u_tracker {sig_*}}
  {acknowledgment ports} {u_tracker {ack_*}}
  {configuration and status, slices} {u_slice0 {cfg_* sts_*} u_slice1 {cfg_* sts_*} u_slice2 {cfg_* sts_*} u_slice3 {cfg_* sts_*}}
  {configuration and status, tracker} {u_tracker {cfg_* sts_*}}
  {reset} {u_slice0 rst_n u_slice1 rst_n u_slice2 rst_n u_slice3 rst_n u_tracker rst_n}
  {scan chains} {u_slice0 {scan_in* scan_out*} u_slice1 {scan_in* scan_out*} u_slice2 {scan_in* scan_out*}
    u_slice3 {scan_in* scan_out*} u_tracker {scan_in* scan_out*}}
}
set repeater_pattern {^(BUF|INV|HB)}
set register_pattern {^(DFF|SDF)}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# flat slack of each partition pin, from the flat timing's boundary report
set slacks [dict create]
set slack_check ""
if {$slack_report ne ""} {
  set channel [open $slack_report]
  gets $channel header
  if {![regexp {^# (setup|hold) slack} $header -> slack_check]} {
    error "$slack_report is not a boundary pin report"
  }
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      error "$slack_report: cannot read '$line'"
    }
    dict set slacks [lindex $line 0] [lindex $line end]
  }
  close $channel
  if {![dict size $slacks]} {
    error "$slack_report lists no pin"
  }

  # the run's conditions, from the summary beside the report
  set conditions "from [file tail $slack_report]"
  set summary [file join [file dirname $slack_report] summary.txt]
  if {[file readable $summary]} {
    set channel [open $summary]
    set line [gets $channel]
    close $channel
    if {[regexp {^mode (\S+) corner (\S+) check \S+ clocks (\S+) parasitics (\S+) } $line -> mode corner clocks parasitics]} {
      set conditions "from a flat timing run in the ``$mode`` mode at the\n$corner corner, with $clocks clocks and "
      append conditions [expr {$parasitics eq "none" ? "no parasitics" : "parasitics of the levels [string map {, {, }} $parasitics]"}]
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

# follows one partition pin's nets through repeaters, and collects where they end
proc trace {start ends_name repeaters_name stations_name nets_name} {
  upvar $ends_name ends $repeaters_name repeaters $stations_name stations $nets_name nets
  set queue [list [$start getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![signal_net $net] || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach bterm [$net getBTerms] {
      dict lappend ends ports [centre [$bterm getBBox]]
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $start || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set ends [$inst getName] [$iterm getId] [list [centre [$iterm getBBox]] [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp $::repeater_pattern [$master getName]]} {
        dict set repeaters [$inst getName] 1
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} {
            lappend queue [$other getNet]
          }
        }
      } else {
        if {[regexp $::register_pattern [$master getName]]} {
          dict set stations [$inst getName] 1
        }
        dict set ends {top logic} [$iterm getId] [list [centre [$iterm getBBox]] {}]
      }
    }
  }
}

proc layers_of {nets} {
  set routed {}
  set guided {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layers {}
        if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set layers [list [$decoder getLayer]]
        } elseif {$step == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } elseif {$step == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        foreach layer $layers {
          dict set routed [$layer getName] [$layer getRoutingLevel]
        }
      }
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      dict set guided [$layer getName] [$layer getRoutingLevel]
    }
  }
  foreach {found label} [list $routed "" $guided " (global route)"] {
    set names [lmap entry [lsort -integer -index 1 [lmap {name level} $found {list $name $level}]] {
      if {[lindex $entry 1] == 0} continue
      lindex $entry 0
    }]
    if {[llength $names]} {
      return "[join $names {, }]$label"
    }
  }
  return "not routed"
}

proc slack_of {pins} {
  if {$::slack_report eq ""} {
    return "not timed"
  }
  set worst ""
  foreach pin $pins {
    if {![dict exists $::slacks $pin]} {
      error "$::slack_report has no line for $pin"
    }
    set slack [dict get $::slacks $pin]
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "no path" : [format %.1f $worst]}
}

set rows {}
foreach {name definition} $segments {
  set owners {}
  set targets {}
  set pins {}
  set bits 0
  set length 0.0
  set repeaters [dict create]
  set stations [dict create]
  set nets [dict create]
  set own_pins [dict create]
  foreach {inst_name patterns} $definition {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$database has no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $pin] && [$iterm getSigType] eq "SIGNAL"} {
          dict lappend own_pins $inst_name $iterm
          lappend pins $inst_name/$pin
          break
        }
      }
    }
    if {![dict exists $own_pins $inst_name]} {
      error "segment $name has no pin on $inst_name"
    }
  }
  set own_ids [lmap iterm [concat {*}[dict values $own_pins]] {$iterm getId}]

  # the length is taken from each partition's own pins to each far end, and
  # pins of the segment itself, such as a shared configuration net or a scan
  # chain looping back, are no far end
  dict for {inst_name own} $own_pins {
    lappend owners $inst_name
    incr bits [llength $own]
    set ends [dict create]
    foreach iterm $own {
      trace $iterm ends repeaters stations nets
    }
    set from [centroid [lmap iterm $own {centre [$iterm getBBox]}]]
    dict for {owner found} $ends {
      if {$owner eq "ports"} {
        set points $found
      } else {
        set points {}
        dict for {id entry} $found {
          if {$id in $own_ids} {
            continue
          }
          lassign $entry point pin
          lappend points $point
          if {$pin ne ""} {
            lappend pins $pin
          }
        }
      }
      if {![llength $points]} {
        continue
      }
      lappend targets $owner
      lassign [centroid $points] x y
      set distance [expr {(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / $dbu}]
      set length [expr {max($length, $distance)}]
    }
  }

  lappend rows [list $name [join $owners {, }] [join [lsort -unique $targets] {, }] $bits \
    [format %.0f $length] [layers_of [dict values $nets]] [dict size $stations] [dict size $repeaters] \
    [slack_of [lsort -unique $pins]]]
}

# reStructuredText simple table
set headings [list Segment Partition {Far end} Bits {Length (um)} Layers Stations Repeaters \
  [expr {$slack_check eq "" ? "Flat slack (ps)" : "Flat $slack_check slack (ps)"}]]
set widths [lmap heading $headings {string length $heading}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {cells widths} {
  string trimright [join [lmap cell $cells width $widths {format %-${width}s $cell}] " "]
}

set channel [open $output w]
set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
puts $channel ".. Generated by scripts/bus_plan.tcl from $database$run, written $written. Do not edit."
puts $channel ""
puts $channel "Bus plan"
puts $channel "========"
puts $channel ""
puts $channel "A segment is a group of the top's wires at one partition's pins, traced"
puts $channel "through repeaters to the pins of another partition, the top's logic or the"
puts $channel "die's ports. Its length is the Manhattan distance from the centroid of the"
puts $channel "partition's pins to the centroid of the pins at the far end, the longest"
puts $channel "where there are several. Stations are the top's registers that the wires reach"
puts $channel "through repeaters alone, so a register at the far end counts. Repeaters are the"
puts $channel "buffers and inverters on the wires. The flat slack is the worst on the"
puts $channel "partition side of the segment's pins and of the partition pins it reaches,"
puts $channel "where no path means that no timed path crosses them. Layers are read from the"
puts $channel "routed wires, or from the global route where only that exists."
puts $channel ""
puts $channel "Clock and scan enable are left out, because each is a buffer tree."
if {$slack_report ne ""} {
  puts $channel "The slack is taken $conditions."
} else {
  puts $channel "No flat timing report was given, so no segment is timed."
}
puts $channel ""
puts $channel $rule
puts $channel [table_line $headings $widths]
puts $channel $rule
foreach row $rows {
  puts $channel [table_line $row $widths]
}
puts $channel $rule
close $channel
puts "bus plan: [llength $rows] segments written to $output"
