# hold cells at the inputs whose budget lets the data change at the mean clock
# arrival. Such an input needs its hold delay in front of its port register:
# at FF the register's late clock path and the reference's early one (5%
# derates each), the hold uncertainty and the flop's hold time add up to some
# 35 ps, where the port buffer gives 14. The timing repair reached it with two
# or three BUFx2 an input, some 2,000 buffers for the slice's 658 store
# inputs, and those crowded the west pin edge (runs R46 to R54). Here each
# such register gets one delay cell of the kit's HB family in front of its D
# pin, the smallest whose fast-corner delay lifts hold to the margin while the
# slow corner's setup keeps its guard. The cells are kept from the resizer
# (dont_touch), since setup repair would otherwise trade them back for
# buffers. Delays at FF and SS with 1.5 fF of load and 20 ps of input slew:
# HB1xp67 17/31, HB2xp67 24/47, HB3xp67 31/64, HB4xp67 38/83 ps (LVT).

set port_hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# register data pins that a port reaches through buffers only
proc port_hold_pins {patterns} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted 1 }
    }
    if {!$wanted || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend pins $iterm
          } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $pins
}

proc port_hold_slacks {iterm} {
  set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/D"]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "" || $setup eq "" || [string match *INF* "$hold $setup"]} {
    error "port hold: no slack at [get_full_name $pin]"
  }
  return [list [expr {$hold * 1.0}] [expr {$setup * 1.0}]]
}

# one cell in front of a data pin, on its present net
proc port_hold_insert {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max(int($x) - 600, [$core xMin]), [$core xMax] - [$master getWidth])}]
  $cell setLocation $x [expr {int($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# patterns: the input ports; margin and guard in ps, the hold slack wanted and
# the setup slack kept
proc place_port_hold_cells {patterns margin guard report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters [lmap name $::port_hold_sizes {$db findMaster $name}]
  if {"NULL" in $masters} {
    error "port hold: a cell of $::port_hold_sizes is missing"
  }
  set pins [port_hold_pins $patterns]
  if {[llength $pins] == 0} {
    error "port hold: no register behind $patterns"
  }
  set channel [open $report w]
  puts $channel "port hold cells: [llength $pins] registers behind $patterns, margin $margin ps, setup guard $guard ps"
  estimate_parasitics -placement
  # register data pin -> inserted cell and its size index
  set cells [dict create]
  set count 0
  set before_hold {}
  foreach iterm $pins {
    lassign [port_hold_slacks $iterm] hold setup
    lappend before_hold $hold
    if {$hold < $margin && $setup > $guard} {
      set cell [port_hold_insert $iterm [lindex $masters 0] port_hold_$count]
      dict set cells $count [list $cell 0 [[$cell findITerm Y] getNet]]
      incr count
    }
  }
  set sorted [lsort -real $before_hold]
  puts $channel [format "before: hold worst %.1f median %.1f ps, %d below the margin" [lindex $sorted 0] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] $count]
  # grow each cell while hold is short and setup can take the next size
  for {set round 0} {$round < [llength $masters]} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set grown 0
    set sizes [lrepeat [llength $masters] 0]
    dict for {key entry} $cells {
      lassign $entry cell size net
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load $iterm }
      }
      lassign [port_hold_slacks $load] hold setup
      lset sizes $size [expr {[lindex $sizes $size] + 1}]
      if {$hold < $margin && $size + 1 < [llength $masters] && $setup > $guard + 20.0} {
        $cell swapMaster [lindex $masters [expr {$size + 1}]]
        dict set cells $key [list $cell [expr {$size + 1}] $net]
        incr grown
      }
    }
    puts $channel "round $round: sizes [join [lmap m $::port_hold_sizes n $sizes {string cat [string range $m 0 2] " " $n}] {, }], $grown grown"
    if {$grown == 0} break
  }
  # the supplies are joined before the cells are kept from the resizer, since
  # global_connect passes over a dont_touch instance (R60 left 1,316 supply
  # pins unconnected); then the last round's larger cells are legalized and
  # the parasitics estimated again for the repair that follows
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set after_hold {}
  set after_setup {}
  dict for {key entry} $cells {
    lassign $entry cell size net
    set_dont_touch [get_cells [string map {\\ {}} [$cell getName]]]
  }
  foreach iterm [port_hold_pins $patterns] {
    lassign [port_hold_slacks $iterm] hold setup
    lappend after_hold $hold
    lappend after_setup $setup
  }
  set hold_sorted [lsort -real $after_hold]
  set setup_sorted [lsort -real $after_setup]
  set short 0
  foreach value $after_hold {
    if {$value < 0} { incr short }
  }
  puts $channel [format "after: %d cells, hold worst %.1f median %.1f ps, %d still negative; setup worst %.1f median %.1f ps" \
    $count [lindex $hold_sorted 0] [lindex $hold_sorted [expr {[llength $hold_sorted] / 2}]] $short \
    [lindex $setup_sorted 0] [lindex $setup_sorted [expr {[llength $setup_sorted] / 2}]]]
  close $channel
  puts "port hold cells: $count on [llength $pins] registers"
}
