# each clock gate is cloned down to one gate for every leaf cluster of its
# flops, so that the gates sit at the leaves of one balanced tree. With one
# gate for a whole register, the tree builder balanced the gated branches
# against the free ones to within 300 ps only, and hold repair ran out of
# buffers.
#
# A cluster is bounded by its number of flops and by the half perimeter of
# its flops' box (diameter, in database units). On the slice's routed tree
# of R25, ICGx4 leaves of up to 30 um half perimeter gave at most 46 ps of
# clock slew at TT, and those over 40 um gave 51 to 87 ps against the 60 ps
# limit; the tracker's one miss (78.4 ps, S38) was a gate of 14 flops over
# 113 um.

proc sinks_extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {sinks size diameter} {
  lassign [sinks_extent $sinks] width height
  if {[llength $sinks] <= $size && ($width + $height <= $diameter || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
  set cut [expr {[llength $sinks] * ($parts / 2) / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [split_sinks [lrange $sorted $cut end] $size $diameter]]
}

proc clone_clock_gates {size diameter clone_master_name} {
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
    if {[llength $sinks] == 0} {
      continue
    }
    set clusters [split_sinks $sinks $size $diameter]
    if {[llength $clusters] == 1} {
      continue
    }
    set inputs {}
    foreach term {CLK ENA SE} {
      lappend inputs $term [[$gate findITerm $term] getNet]
    }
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
