# the resizer buffers a net of thousands of loads as one long chain, so
# scan_en and the resets get a tree built here instead: the loads are split
# in halves across their longer extent until a group is small enough for one
# buffer, and the buffers are treated the same way level by level.

proc split_loads {loads max_group} {
  if {[llength $loads] <= $max_group} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_group] \
    [split_loads [lrange $sorted $half end] $max_group]]
}

proc load_points {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $points
}

proc buffer_tree {net_name max_group leaf_cell trunk_cell} {
  set block [ord::get_db_block]
  set level 0
  while 1 {
    set net [$block findNet $net_name]
    set loads [load_points $net]
    if {[llength $loads] <= $max_group} {
      break
    }
    set cell [expr {$level == 0 ? $leaf_cell : $trunk_cell}]
    set count 0
    foreach group [split_loads $loads $max_group] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -net $net_name \
        -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
        -buffer_name tree_${net_name}_${level}_$count -net_name tree_${net_name}_${level}_$count
      incr count
    }
    puts "buffer tree $net_name: level $level, $count buffers"
    incr level
  }
}
