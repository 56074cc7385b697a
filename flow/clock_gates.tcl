# each clock gate is cloned down to one gate for every leaf cluster of its
# flops, so that the gates sit at the leaves of one balanced tree. With one
# gate for a whole register, the tree builder balanced the gated branches
# against the free ones to within 300 ps only, and hold repair ran out of
# buffers.

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {([llength $sinks] + $size - 1) / $size}]
  set cut [expr {[llength $sinks] * ($parts / 2) / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_sinks [lrange $sorted $cut end] $size]]
}

proc clone_clock_gates {size clone_master_name} {
  set block [ord::get_db_block]
  set clone_master [[ord::get_db] findMaster $clone_master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $gate} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $size} {
      continue
    }
    set inputs {}
    foreach term {CLK ENA SE} {
      lappend inputs $term [[$gate findITerm $term] getNet]
    }
    set clusters [split_sinks $sinks $size]
    set index 0
    foreach cluster $clusters {
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      if {$index == 0} {
        set clone $gate
        $clone swapMaster $clone_master
      } else {
        set name [$gate getName]_clone$index
        set clone [odb::dbInst_create $block $clone_master $name]
        foreach {term net} $inputs {
          [$clone findITerm $term] connect $net
        }
        set net [odb::dbNet_create $block [$output getName]_clone$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones"
}
