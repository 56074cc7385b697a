yosys -import

set level $::env(LEVEL)
set out build/$level
source flow/asap7.tcl
source flow/$level/settings.tcl

set slow_libs [cell_libs SS]
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set mapping_args {}
foreach lib [cell_libs SS $logic_flavours] {
  lappend mapping_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $kit_macros {
  read_liberty -lib -overwrite [macro_lib $macro]
}

# elaborate, with the clock gate wrapper and the partitions kept as cells
set slang_args [list --top $top --blackboxed-module psu_clock_gate]
foreach module $partitions {
  lappend slang_args --blackboxed-module $module
}
# small modules that a level maps one instance at a time, so that no two
# instances share their cells, flattened once they are mapped. Elaboration
# takes them as black boxes, and the native reader gives their bodies.
if {![info exists kept_modules]} {
  set kept_modules {}
}
foreach module $kept_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
foreach module $kept_modules {
  read_verilog -sv -overwrite rtl/$module.sv
}
hierarchy -check -top $top
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 *$module*
}

# the wrapper's latch and gate become one integrated clock gate
techmap -map flow/clock_gate_map.v t:psu_clock_gate
hierarchy -check -top $top

# register copies that a level keeps apart, which opt_merge would otherwise
# fold into one register with the whole fanout
if {[info exists keep_registers]} {
  yosys proc
  flatten
  foreach pattern $keep_registers {
    setattr -set keep 1 w:$pattern %ci1 c:* %i
  }
}

# generic synthesis, flat inside the level
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# register names follow the RTL, so equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*
opt_clean

# flops, all of the LVT flavour, then logic mapped for delay on every flavour
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flop_flavour}_SS_*.lib] 0] {*}$dont_use_args
opt

set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

setundef -zero
abc -script flow/abc.script {*}$mapping_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge
if {[llength $kept_modules] > 0} {
  foreach module $kept_modules {
    setattr -mod -unset keep_hierarchy *$module*
  }
  flatten
  hierarchy -top $top
  opt_clean -purge
}

# constants and port to port wires
hilomap -singleton -hicell {*}[list $tie_high_cell H] -locell {*}[list $tie_low_cell L]
insbuf -buf {*}[list $buffer_cell A Y]
opt_clean -purge

check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# the partitions keep the parameter values that elaboration wrote on them,
# which OpenROAD's netlist reader refuses. Their abstracts are built with
# those same defaults, so the values are dropped from the instances.
if {[llength $partitions] > 0} {
  set channel [open $out/1_synth.v]
  set netlist [read $channel]
  close $channel
  foreach module $partitions {
    set pattern [string map [list MODULE $module] {\n( *)MODULE #\(\n(?: *\.\w+\([^()\n]*\),?\n)+ *\) }]
    regsub -all $pattern $netlist "\n\\1$module " netlist
  }
  set channel [open $out/1_synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}

# cell counts for the size and threshold checks
proc count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set cells [count t:*_ASAP7_75t_*]
set buffers [count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]
set ties [count t:TIE*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]
set gates [count t:ICG*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
set lvt [count t:*_ASAP7_75t_L]
set rvt [count t:*_ASAP7_75t_R]
set channel [open $out/reports/synth_cells.txt w]
puts $channel "cells $cells"
puts $channel "logic_cells [expr {$cells - $buffers - $ties}]"
puts $channel "buffers $buffers"
puts $channel "flops $flops"
puts $channel "clock_gates $gates"
puts $channel "lvt $lvt"
puts $channel "rvt $rvt"
puts $channel "slvt $slvt"
puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $channel
