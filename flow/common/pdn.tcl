# -----------------------------------------------------------------------------
# pdn.tcl : supply nets and power grid
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl

open_stage 4_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The level defines its grids.
source $hook_dir/pdn.tcl

pdngen

# A level may edit the generated grid.
if {[info procs pdn_after] ne ""} {
  pdn_after
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn
