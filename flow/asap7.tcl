set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/flow/lib

# technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# LVT comes first, so the flops, ties, taps and clock buffers are LVT
set threshold_flavours {LVT RVT SLVT}
set flop_flavour LVT

proc cell_libs {corner {flavours {}}} {
  if {$flavours eq ""} {
    set flavours $::threshold_flavours
  }
  set libs {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_*.lib]
    }
  }
  return $libs
}

# one copy of a macro's typical view for each corner, because a library name
# can be loaded once only
proc macro_lib {name {corner slow}} {
  return $::lib_dir/${name}_$corner.lib
}

# every memory the design uses, all read by the top because its partitions'
# sources name them
set kit_macros {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128}

proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the fractional sizes crowd the
# lower metal
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFL* SDFL* DFFASRHQNx1_* ICG* SDF* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
