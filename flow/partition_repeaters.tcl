# a repeater beside each partition output pin whose net reaches a load further
# than a length (um) with more than a slew (ps, estimated), because
# repair_design leaves the nets that a partition's timing view drives: S64
# read 364 ps of slew at an egress gate 75 um from one of u_slice3's
# feedthrough outputs. On R63's placement 1,486 nets reached further than
# 50 um, most of them within the slew limit. Nets held from repair (the
# abutted ports) keep no repeater.
proc place_partition_repeaters {length_um slew_ps cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$length_um * $dbu}]
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        continue
      }
      set reach 0
      set slew 0.0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {$found} {
          set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
        }
        set pin [get_pins -quiet "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
        if {$pin ne ""} {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set reach [expr {max($reach, abs([$box xCenter] - $px) + abs([$box yCenter] - $py))}]
        }
      }
      if {$reach <= $limit || $slew <= $slew_ps} {
        continue
      }
      set name [$inst getName]_[[$iterm getMTerm] getName]
      regsub -all {[][]} $name _ name
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name ${name}_repeater -net_name ${name}_repeated
      incr repeaters
    }
  }
  puts "partition repeaters: $repeaters"
  incr repeaters [place_partition_input_buffers $length_um $cell]
  return $repeaters
}

# a buffer beside each partition input pin whose driver stands further than
# the length. A partition's timing view takes each input as driven by a BUFx4
# at the pin and holds it to scalar checks, so a long top wire into the pin
# slows the partition's first cells far beyond what the view tells the top:
# F190 read 341 ps through u_tracker's input hold buffer behind 195 um of wire
# into upd_data[53], -107.6 ps in flat timing where the top read -1.9 ps.
# Nets that a top port drives (the abutted ports) and the clock and scan
# enable pins are left out.
proc place_partition_input_buffers {length_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$length_um * $dbu}]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]
          || $pin_name in {clk scan_en} || [llength [$net getBTerms]] > 0} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      if {!$found || abs($x - $px) + abs($y - $py) <= $limit} {
        continue
      }
      set name [$inst getName]_$pin_name
      regsub -all {[][]} $name _ name
      insert_buffer -buffer_cell $cell \
        -load_pins [get_pins "[string map {\\ {}} [$inst getName]]/$pin_name"] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name ${name}_input -net_name ${name}_input_net
      incr buffers
    }
  }
  puts "partition input buffers: $buffers"
  return $buffers
}
