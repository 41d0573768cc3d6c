# -----------------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair and detailed placement
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_stage 5_pdn

# The level sets place_density, scan_groups and scan_not_last.
source $hook_dir/place.tcl

set_dont_use $dont_use_cells
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

# SLVT waits for timing repair, so that the share stays with the paths that
# need it.
set_dont_use $slvt_cells

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
remove_buffers

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# The global placer counts every placement blockage into the fixed area of
# each fence region, wherever it lies, so a level adds its blockages here,
# for the legalizer and every later stage.
if {[llength [info procs after_global_placement]]} {
  after_global_placement
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
foreach group $scan_groups {
  stitch_chains {*}$group
}
remove_scan_hold

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------
buffer_ports -inputs -outputs
estimate_parasitics -placement
# A level may add repair_design options (place_repair_options).
if {![info exists place_repair_options]} {
  set place_repair_options {}
}
repair_design {*}$place_repair_options
repair_tie_fanout -separation 1 $tie_high_cell/H
repair_tie_fanout -separation 1 $tie_low_cell/L

# Repair buffers placed over a partition at the top can lie up to about 56 um
# from a legal row, beyond the placer's default search.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}

unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

detailed_placement -max_displacement {60 60}
optimize_mirroring
estimate_parasitics -placement

# Buffers and ties added above join the supply nets.
global_connect

# -----------------------------------------------------------------------------
# Reports, checkpoint and checks
# -----------------------------------------------------------------------------
report_stage 6_place
save_stage 6_place
write_def $level_dir/6_place.def
write_verilog $level_dir/6_place.v

set lefs [open $level_dir/lefs.txt w]
puts $lefs [join [lmap lef [concat [list $tech_lef] $cell_lefs [macro_lefs]] {file normalize $lef}] \n]
close $lefs

fail_on_faults [concat \
  [unconstrained_endpoints] \
  [illegal_macros] \
  [illegal_placement] \
  [unconnected_supplies]]
