source flow/common.tcl

read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 3_pdn
