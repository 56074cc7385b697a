source flow/common.tcl

load_stage $out/3_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ABC's own buffering goes, but buffers that a group holds stay
set kept {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend kept [$inst getName]
  }
}
if {[llength $kept] > 0} {
  set_dont_touch [get_cells $kept]
}
remove_buffers

# every port gets its own buffer, except the feedthroughs, which have theirs
# in the band, and the nets that get a tree
set own_buffers [get_nets [concat $tree_nets $unbuffered_ports]]
set_dont_touch $own_buffers
buffer_ports -inputs -outputs
unset_dont_touch $own_buffers

# a level that lists port registers holds them at their pins while the
# placer works
source flow/port_registers.tcl
if {[info exists port_register_ports]} {
  place_port_registers $port_register_ports $port_register_depth $port_register_pitch
}

# global placement
set kept_nets {}
foreach name $kept {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend kept_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $kept_nets] > 0} {
  set kept_nets [get_nets [lsort -unique $kept_nets]]
  set_dont_touch $kept_nets
}
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
if {[info exists port_register_ports]} {
  puts "port registers released: [release_port_registers]"
}

# the group's buffers and their nets are kept through placement, whose
# timing-driven repair would otherwise replace them
if {[llength $kept] > 0} {
  unset_dont_touch [get_cells $kept]
  unset_dont_touch $kept_nets
}

# a level may fix some of its cells by script once they have a place
if {[file exists flow/$level/fixed_cells.tcl]} {
  source flow/$level/fixed_cells.tcl
  place_fixed_cells
}

write_stage 4_1_global_place
