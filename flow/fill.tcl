# fill in every flavour, because a gap takes the implant of its neighbours
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
