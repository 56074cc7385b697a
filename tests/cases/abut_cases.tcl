# turns one abut_*.def case into a database, with the block abstract read for a top
source flow/asap7.tcl
set case $::env(ABUT_CASE)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[string match abut_top* $case]} {
  read_lef tests/cases/abut_part.lef
}
read_def tests/cases/$case.def
write_db $::env(ABUT_CASE_OUT)/$case.odb
