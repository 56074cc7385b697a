read_db $::env(ABUT_DB)
set block [ord::get_db_block]
set top [$block getName]

proc plain {name} {
  string map {\\ {}} $name
}

proc cell_name {iterm} {
  return "[[$iterm getInst] getName]/[plain [[$iterm getMTerm] getName]]"
}

proc shapes {boxes} {
  lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

proc bterm_shapes {bterm} {
  shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
}

proc overlaps {shapes others} {
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    foreach other $others {
      lassign $other other_layer oxl oyl oxh oyh
      if {$layer eq $other_layer && max($xl, $oxl) < min($xh, $oxh) && max($yl, $oyl) < min($yh, $oyh)} {
        return 1
      }
    }
  }
  return 0
}

# partition: direction, cells behind the pin and pin shapes of every port
if {$::env(ABUT_MODE) eq "partition"} {
  set out [open $::env(ABUT_OUT) w]
  puts $out [list block $top]
  foreach bterm [$block getBTerms] {
    set io [$bterm getIoType]
    set net [$bterm getNet]
    set role [expr {$io eq "INPUT" ? "load" : "driver"}]
    set cells {}
    if {$net ne "NULL"} {
      set cells [lmap iterm [$net getITerms] {
        if {$io eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set iterm
      }]
    }

    set verdict ok
    if {$io ni {INPUT OUTPUT}} {
      set verdict "$io port inside $top"
    } elseif {![llength $cells] || ($io eq "OUTPUT" && [llength $cells] > 1)} {
      set verdict "[llength $cells] ${role}s inside $top"
    }
    foreach iterm $cells {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master]} {
        set verdict "$role [cell_name $iterm] inside $top is $master, not a buffer"
      }
    }
    puts $out [list [plain [$bterm getName]] $io $verdict [bterm_shapes $bterm]]
  }
  puts $out end
  close $out
  exit 0
}

# top: partition summaries by block name
set partitions [dict create]
foreach file $::env(ABUT_PARTITIONS) {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set name [lindex $lines 0 1]
  if {[dict exists $partitions $name]} {
    error "two partition databases hold $name"
  }
  foreach line [lrange $lines 1 end-1] {
    dict set partitions $name [lindex $line 0] [lrange $line 1 end]
  }
}

lassign {0 0 0 0} checked failed top_cells skipped
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]] || [$net getSigType] in {POWER GROUND}} {
    incr skipped
    continue
  }
  set iterms [$net getITerms]
  if {[llength [lmap iterm $iterms {if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]]} {
    incr top_cells
    continue
  }

  incr checked
  set reasons {}
  set iterm [lindex $iterms 0]
  set master [[[$iterm getInst] getMaster] getName]
  set pin [plain [[$iterm getMTerm] getName]]
  set top_shapes [bterm_shapes $bterm]
  if {[llength $iterms] > 1 || [llength [$net getBTerms]] > 1} {
    lappend reasons "net has [llength $iterms] partition pins and [llength [$net getBTerms]] top pins"
  } elseif {![llength $top_shapes]} {
    lappend reasons "top pin has no shape"
  } elseif {![dict exists $partitions $master $pin]} {
    lappend reasons "no partition database given holds $master port $pin"
  } else {
    lassign [dict get $partitions $master $pin] io verdict routed
    if {$io ne [$bterm getIoType]} {
      lappend reasons "top pin is [$bterm getIoType], $master $pin is $io"
    }
    if {$verdict ne "ok"} {
      lappend reasons $verdict
    }

    set placed [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer box
      list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {![overlaps $top_shapes $placed]} {
      lappend reasons "top pin [join $top_shapes {, }] misses [cell_name $iterm] [join $placed {, }]"
    }

    # the abstract can be older than the routed partition
    set abstract [shapes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]]
    if {![overlaps $abstract $routed]} {
      lappend reasons "abstract pin [join $abstract {, }] of $master misses its routed pin [join $routed {, }]"
    }
  }

  foreach reason $reasons {
    puts "FAIL port [plain [$bterm getName]]: $reason"
  }
  incr failed [expr {[llength $reasons] > 0}]
}

puts "abutted ports $top: $checked checked, $failed failed ($top_cells reach cells of the top, $skipped unconnected or supply)"
exit [expr {$failed > 0}]
