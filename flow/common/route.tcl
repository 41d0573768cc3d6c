# -----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl

set ::clock_tree_built 1
open_stage 7_cts
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The level sets top_signal_layer, layer_adjustments, global_route_repair,
# hold_margin and route_iterations.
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
# The kit macros keep their M4 obstruction 0.1 um inside their edge, and
# their M4 pins stand in that strip beside the ends of the M4 supply bars.
# The router ran M5 wires along a macro's pin edge, over the strip, and
# dropped vias from them into it, against the obstruction and the bars. M5
# is blocked over the strip on the pin side while the router runs, so that
# every pin is reached on M4 from outside the macro.
set edge_blockages {}
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_names} {
    continue
  }
  set inner {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m4} {
      set inner [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $inner]} {
    continue
  }
  lassign $inner left right
  set strips {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        if {[$box xMax] <= $left} {
          dict set strips west [list 0 $left]
        } elseif {[$box xMin] >= $right} {
          dict set strips east [list $right [$master getWidth]]
        }
      }
    }
  }

  # Strips in the macro's own frame, then placed by its orientation
  set bbox  [$inst getBBox]
  set width [$master getWidth]
  foreach {side strip} $strips {
    lassign $strip low high
    if {[$inst getOrient] in {MY R180}} {
      lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    lappend edge_blockages [odb::dbObstruction_create [ord::get_db_block] $m5 \
      [expr {[$bbox xMin] + $low}] [$bbox yMin] [expr {[$bbox xMin] + $high}] [$bbox yMax]]
  }
}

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
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin

  global_route -start_incremental
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repaired.rpt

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
# A run that has not converged by the last iteration stops there. The nets
# named beside any markers left are then ripped up and routed again. Such a
# rerun can stop on a pin with no access point on a net it did not touch
# (DRT-1231), so that net is ripped up too and the rerun repeated. Markers
# left after that are reported.
#
# Vias in pins are kept to the cells' own layers. A via on a macro's M4
# pin reaches past the pin's inner end, which stands 24 nm from a supply bar
# inside the macro on every eighth pin.
set drc_report $level_dir/reports/route_drc.rpt
set route_log  $level_dir/reports/route_retry.log
proc route_details {} {
  detailed_route \
    -output_drc $::drc_report \
    -droute_end_iter $::route_iterations \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M3 \
    -verbose 1
}
route_details

set nets [marker_nets $drc_report]
for {set round 0} {[llength $nets] && $round < 2} {incr round} {
  utl::info FLW 81 "Rerouting [llength $nets] nets: [lmap net [lrange $nets 0 9] {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[catch {tee -file $route_log route_details}]} {
    set found [regexp -inline {Pin (\S+) does not have access point} [exec cat $route_log]]
    if {![llength $found]} {
      utl::error FLW 82 "Detailed route failed, see $route_log"
    }
    set nets [list [pin_net [lindex $found 1]]]
    continue
  }
  set nets [marker_nets $drc_report]
}

foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}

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
  utl::warn FLW 83 "Detailed route left [join $markers {, }]"
}

fail_on_faults [concat \
  [expr {[file exists $drc_report] ? {} : [list "no router report $drc_report"]}] \
  [unrouted_nets] \
  [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
  [illegal_placement] \
  [unconnected_supplies]]
