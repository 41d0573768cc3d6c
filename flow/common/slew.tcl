# -----------------------------------------------------------------------------
# slew.tcl : repeaters on routed nets over the slew limit
# -----------------------------------------------------------------------------
# The ECO sizes slew drivers on the routed parasitics, with placement
# estimates for the nets that it changes. In route-top-32 two nets left it
# over the kit's 320 ps on their extracted wires, at every later stage and
# in sign-off: fill_line_data[428] (an INVx6 over about 120 um, 363.8 ps
# at SS) and a scan hop from u_dispatch_1 to u_dispatch_2 (an SDFHx1's QN
# over about 94 um, 361.6 ps). Both are wire-bound, so a stronger driver
# does not bring them under. This stage reads the last routed and extracted
# database, puts a repeater halfway between the driver of each such net and
# its far loads, legalizes the repeaters with every other cell locked and
# routes only the changed nets again.
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl
source $::env(FLOW_DIR)/common/backend_route.tcl
source $::env(FLOW_DIR)/common/backend_eco.tcl

set slew_from $::env(SLEW_FROM)
set slew_to   8_slew
set slew_tag  [string range $slew_to 2 end]
set from_tag  [string range $slew_from 2 end]

set ::clock_tree_built 1
open_stage $slew_from
unset_case_analysis [get_ports scan_en]

# The level sets top_signal_layer, layer_adjustments and route_iterations,
# as for the route stage.
source $hook_dir/route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock $min_clock_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set edge_blockages [block_macro_edges $macro_names]
global_route -congestion_iterations 30 -allow_congestion

estimate_parasitics -placement
read_parasitics $level_dir/$slew_from.spef

# -----------------------------------------------------------------------------
# Nets over the limit
# -----------------------------------------------------------------------------
# Judged 30 ps under the kit's limit, so that the new route keeps a margin.
# Loads within slew_near um of the driver stay on it.
set slew_limit    290
set slew_near     10.0
set slew_repeater BUFx4f_ASAP7_75t_L

set_max_transition $slew_limit [current_design]
set violators [slew_violators]
set_max_transition $::kit_max_transition [current_design]

set nets [dict create]
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set nets [get_full_name $net] 1
  }
}
utl::info FLW 170 "[llength $violators] pins over $slew_limit ps on [dict size $nets] nets: [join [dict keys $nets] {, }]"

proc db_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

set repeaters 0
set faults {}
foreach name [dict keys $nets] {
  set net [db_net $name]
  if {$net eq "NULL"} {
    lappend faults "net $name over the slew limit is not in the database"
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend faults "clock net $name over the slew limit"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    lappend faults "net $name over the slew limit has no cell driver or reaches a port"
    continue
  }
  lassign [iterm_xy $driver] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [iterm_xy $load] x y
    if {abs($x - $dx) + abs($y - $dy) > $slew_near * $dbu} {
      lappend far $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    lappend faults "net $name over the slew limit has no load beyond $slew_near um"
    continue
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2}]

  set cell "${slew_tag}_repeater_$repeaters"
  set out  [odb::dbNet_create $block ${cell}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $slew_repeater] $cell]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach load $far {
    $load disconnect
    $load connect $out
  }
  utl::info FLW 171 [format "%s: %s at (%.1f, %.1f) um drives %d of %d loads." \
    $name $cell [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}] [llength $far] [llength $loads]]
  incr repeaters
}
utl::info FLW 172 "Slew repeaters: $repeaters."

# -----------------------------------------------------------------------------
# Legalization and routing of the changed nets
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
global_connect

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
utl::info FLW 173 "The repeaters changed [llength $changed] nets: [join [lmap net $changed {$net getName}] {, }]"

set drc_report $level_dir/reports/${slew_tag}_drc.rpt
if {[llength $changed]} {
  route_details $drc_report
} else {
  file copy -force $level_dir/reports/${from_tag}_drc.rpt $drc_report
}
remove_blockages $edge_blockages
save_stage $slew_to
set antenna_faults {}
if {[catch {check_antennas -report_file $level_dir/reports/antenna_$slew_tag.rpt} antennas]} {
  utl::warn FLW 174 "check_antennas failed: $::errorInfo"
  set antenna_faults [list "check_antennas failed ($antennas)"]
  set antennas 0
}

# -----------------------------------------------------------------------------
# Extracted slew, timing and checks
# -----------------------------------------------------------------------------
extract_to $level_dir/$slew_to.spef
read_parasitics $level_dir/$slew_to.spef
set left [slew_violators]
foreach pin $left {
  lappend faults "$pin over the slew limit after the repeaters"
}
read_flow_constraints
read_parasitics $level_dir/$slew_to.spef
record_slack $slew_to "slew repeaters, extracted"
read_mode_constraints
read_parasitics $level_dir/$slew_to.spef
report_stage $slew_to

set markers [route_markers $drc_report]
if {[llength $markers]} {
  utl::warn FLW 175 "The repeaters' route left [join $markers {, }]"
}

fail_on_faults [concat \
  $faults \
  $antenna_faults \
  [expr {[file exists $drc_report] ? {} : [list "no router report $drc_report"]}] \
  [unrouted_nets] \
  [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
  [illegal_placement] \
  [unconnected_supplies]]
