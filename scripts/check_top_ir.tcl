set volts 0.7
set pitch_um 2.7

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# partition current spread along its supply pins
# sign-off's solver draws a block's current at the midpoints of its pin
# shapes, so each partition's power is given instead to small sinks placed
# every pitch along its M6 pins, and the block itself draws none. The sinks
# must be in the timing network that the solver reads, which is built when a
# database is read, so they are written into a copy and solved in a second
# session.
if {$::env(STEP) eq "spread"} {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set lib [odb::dbLib_create [ord::get_db] partition_sinks $tech]
  set size [expr {round(0.288 * $dbu)}]
  set sink_masters [dict create]
  foreach net_name {VDD VSS} type {POWER GROUND} {
    set master [odb::dbMaster_create $lib sink_$net_name]
    $master setWidth $size
    $master setHeight $size
    $master setType BLOCK
    set mterm [odb::dbMTerm_create $master $net_name INOUT $type]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin [$tech findLayer M6] 0 0 $size $size
    $master setFrozen
    dict set sink_masters $net_name $master
  }

  set partition_power [dict create]
  foreach item [split $::env(PARTITION_POWER)] {
    lassign [split $item =] name milliwatts
    dict set partition_power $name $milliwatts
  }

  set table [open $::env(OUT)/sinks.tsv w]
  set sinks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getLib] eq $lib} {
      continue
    }
    set name [$master getName]
    if {![dict exists $partition_power $name]} {
      error "no power given for [$inst getName] ($name)"
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "[$inst getName] has orientation $orient"
    }
    lassign [$inst getLocation] x0 y0
    set height [$master getHeight]
    set step [expr {round($pitch_um * $dbu)}]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set mterm [$master findMTerm $net_name]
      if {$mterm eq "NULL"} {
        error "$name has no $net_name pin"
      }
      set places {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set yc [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orient eq "MX"} {
            set yc [expr {$height - $yc}]
          }
          for {set x [expr {[$box xMin] + $step / 2}]} {$x + $size / 2 <= [$box xMax]} {incr x $step} {
            lappend places [list [expr {$x0 + $x - $size / 2}] [expr {$y0 + $yc - $size / 2}]]
          }
        }
      }
      if {[llength $places] == 0} {
        error "[$inst getName] has no M6 shapes on $net_name"
      }
      set watts [expr {[dict get $partition_power $name] / 1000.0 / [llength $places]}]
      foreach place $places {
        set sink [odb::dbInst_create $block [dict get $sink_masters $net_name] "sink_[$inst getName]_[incr sinks]"]
        $sink setLocation {*}$place
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect $net
        puts $table "[$sink getName]\t$watts"
      }
      puts [format "%s %s: %.3f mW over %d sinks" [$inst getName] $net_name \
        [dict get $partition_power $name] [llength $places]]
    }
  }
  close $table
  write_db $::env(OUT)/spread.odb
  exit 0
}

read_db $::env(OUT)/spread.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# top metals without a resistance
# the kit gives M8 and M9 none, so they get M7's sheet resistance, which is
# higher than that of the wider top metals
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $m7
    puts "$name takes M7's [format %.4f $m7] ohm per square"
  }
}

# top cells at their power from the top's power table
set channel [open $::env(TOP_POWER)]
gets $channel
set loaded 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    error "unparsed power line: $line"
  }
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    error "power table names $name, which the database does not hold"
  }
  if {[[$inst getMaster] isBlock]} {
    set total 0.0
  } else {
    incr loaded
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $total
}
close $channel
puts "top cells with power: $loaded"

set channel [open $::env(OUT)/sinks.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name watts
  set_pdnsim_inst_power -inst $name -power $watts
}
close $channel

# drop on each rail
set failed 0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set file $::env(OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -source_type FULL -voltage_file $file
  set channel [open $file]
  gets $channel
  set worst_top 0.0
  set worst_sink 0.0
  set worst_partition [dict create]
  set where ""
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "unparsed voltage line: $line"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {[regexp {^sink_(.+)_[0-9]+$} $name -> partition]} {
      if {$drop > $worst_sink} {
        set worst_sink $drop
        set where "$x, $y"
      }
      if {![dict exists $worst_partition $partition] || $drop > [dict get $worst_partition $partition]} {
        dict set worst_partition $partition $drop
      }
      continue
    }
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
      error "voltage file names $name, which the database does not hold"
    }
    if {![[$inst getMaster] isBlock]} {
      set worst_top [expr {max($worst_top, $drop)}]
    }
  }
  close $channel
  if {$rows == 0} {
    error "$file holds no nodes"
  }
  set percent [expr {100.0 * max($worst_top, $worst_sink) / $volts}]
  set verdict [expr {$percent <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s: %.3f%% (limit %s%%), top cells %.2f mV, partition pins %.2f mV at (%s)" \
    $verdict $net_name $percent $::env(LIMIT_PCT) [expr {1000 * $worst_top}] \
    [expr {1000 * $worst_sink}] $where]
  dict for {partition drop} $worst_partition {
    puts [format "pins of %s on %s: %.3f%%" $partition $net_name [expr {100.0 * $drop / $volts}]]
  }
}
puts "top drop kohatu_psu: [expr {2 - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
