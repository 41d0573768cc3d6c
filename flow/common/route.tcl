# -----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl
source $::env(FLOW_DIR)/common/backend_route.tcl

set ::clock_tree_built 1
open_stage 7_cts
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The level sets top_signal_layer, layer_adjustments, global_route_repair,
# slew_margin, cap_margin, route_setup_margin, hold_margin and
# route_iterations.
source $hook_dir/route.tcl

set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock $min_clock_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Macro edges
# -----------------------------------------------------------------------------
set edge_blockages [block_macro_edges $macro_names]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
tee -variable global_log [list global_route \
  -congestion_iterations 30 \
  -congestion_report_file $level_dir/reports/congestion.rpt \
  -verbose]
regexp {Final congestion report:\n(.*?\nTotal[^\n]*)} $global_log -> congestion
set out [open $level_dir/reports/congestion.txt w]
puts $out $congestion
close $out

estimate_parasitics -global_routing
record_slack 8_route "global route"

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
if {$global_route_repair} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin

  global_route -start_incremental
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  # Overflow left here is reported and left to the detailed router. With the
  # partition's straps at 5.4 um the strict incremental route stopped on
  # congestion (GRT-0232) after the first global route had cleared it.
  set repaired_report $level_dir/reports/congestion_repaired.rpt
  file delete $repaired_report
  global_route -end_incremental -allow_congestion -congestion_report_file $repaired_report
  if {[file exists $repaired_report] && [file size $repaired_report] > 0} {
    utl::warn FLW 86 "The incremental global route left overflow, see $repaired_report"
  }

  global_connect
  estimate_parasitics -global_routing
  record_slack 8_route "global route, repaired"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
if {[check_antennas -report_file $level_dir/reports/antenna_global.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set drc_report $level_dir/reports/route_drc.rpt
# One pass: on the partition, two rounds that destroyed the marked nets'
# wires and routed them again raised the markers from 5 to 9 and then 13.
route_details $drc_report
remove_blockages $edge_blockages

set antennas [check_antennas -report_file $level_dir/reports/antenna.rpt]
save_stage 8_route

# -----------------------------------------------------------------------------
# Extracted timing, reports and checks
# -----------------------------------------------------------------------------
# The database is written first, since extraction drops the router's patches.
extract_to $level_dir/8_route.spef
read_parasitics $level_dir/8_route.spef
record_slack 8_route "detailed route, extracted"

read_mode_constraints
read_parasitics $level_dir/8_route.spef
report_stage 8_route

# Markers left are reported and judged by sign-off's routing check, so that
# the level still reaches its GDS and views.
set markers [route_markers $drc_report]
if {[llength $markers]} {
  utl::warn FLW 84 "Detailed route left [join $markers {, }]"
}

fail_on_faults [concat \
  [expr {[file exists $drc_report] ? {} : [list "no router report $drc_report"]}] \
  [unrouted_nets] \
  [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
  [illegal_placement] \
  [unconnected_supplies]]
