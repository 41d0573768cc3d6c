# -----------------------------------------------------------------------------
# eco_none.tcl : the routed database taken on as the ECO stage's, unrepaired
# -----------------------------------------------------------------------------
# For a level whose ECO repair does not run yet (Makefile, ECO_<level>).
# The top's repair stopped in the global router (GRT-0013) in run
# route-top-1, so its final stage starts from the routed database as it is.
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl

set ::clock_tree_built 1
open_stage 8_route
save_stage 8_eco
file copy -force $level_dir/8_route.spef $level_dir/8_eco.spef
# The patch stage reads the route's markers as the ECO's.
file copy -force $level_dir/reports/route_drc.rpt $level_dir/reports/eco_drc.rpt
read_parasitics $level_dir/8_eco.spef
record_slack 8_eco "not repaired"
