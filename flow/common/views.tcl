# -----------------------------------------------------------------------------
# views.tcl : hand-off LEF and one corner's Liberty from the final layout
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl

# Each corner is written in a session of its own, since with several corners
# loaded every view gets the slow clock-to-output. The constraints then carry
# no driving cell, which write_timing_model would add to every arc, and the
# built tree gives the clock pin its insertion delay as clock tree paths.
set ::timing_views    1
set ::clock_tree_built 1

set corner $::env(CORNER)
open_stage final [list $corner]

# Scan enable stays free, so that the view also times the scan ports for the
# level above in shift.
unset_case_analysis [get_ports scan_en]
read_spef $level_dir/final_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level \
  $level_dir/${level}_$corner.lib

file copy -force $level_dir/final_$corner.spef $level_dir/${level}_$corner.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
  foreach extension {gds v} {
    file copy -force $level_dir/final.$extension $level_dir/$level.$extension
  }
}
