# -----------------------------------------------------------------------------
# patch.tcl : reroute of the nets at the ECO route's last markers
# -----------------------------------------------------------------------------
# The ECO route can end with a few markers where its rounds stopped
# converging (route-part-6 and route-part-7: all at one bank corner). This
# stage takes the nets named in each marker, and the nets of every cell
# within patch_reach of it, off their wires and routes them again on the
# routed database. The database is saved first as it came, and again only
# after a round that leaves fewer markers, so the stage never ends worse
# than the ECO. With no marker, the database passes through unchanged.
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl
source $::env(FLOW_DIR)/common/backend_route.tcl

set ::clock_tree_built 1
# The stage before: 8_eco, or 8_slew (the slew repeaters after the window
# stage) where the level runs that stage
set from $::env(PATCH_FROM)
# The database it writes: 8_patch, or 8_patch_1 where a second pass
# follows (the top, mk/backend.mk)
set to [expr {[info exists ::env(PATCH_TO)] ? $::env(PATCH_TO) : "8_patch"}]
set to_stem [string range $to 2 end]
open_stage $from

# The level sets top_signal_layer, layer_adjustments and route_iterations,
# as for the route stage.
source $hook_dir/route.tcl

# One round: in route-part-7 a first round took the ECO's 7 markers to 5,
# and two more rounds on the new markers' nets ended at 8 and 12.
set patch_reach  1.0
set patch_rounds 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Markers of a router report: the named signal nets and the box of each
proc report_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 140 "No router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  set nets {}
  set insts {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          lappend nets $name
        }
      }
      set insts [lmap source [regexp -all -inline {inst:\S+} $sources] {string range $source 5 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)(?: on Layer (\S+))?} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $nets [list $x1 $y1 $x2 $y2] $insts $layer]
      set nets {}
      set insts {}
    }
  }
  return $markers
}

# A marker between a net and a macro comes back where the net is routed again
# on the same guides: in route-top-30, net4790 ran on M3 along
# u_store.u_ram_0's pin edge and twice jogged on M2 against the macro's
# obstruction, and the patch's reroute of it left both markers
# (runs/top_backend.rst, section 25.4). A keep-out of the markers' boxes
# alone, grown by 0.3 um, moved both jogs about 0.6 um along the same edge.
# So for the reroute the macro's edge nearest each such marker gets a
# routing obstruction on the marker's layer, patch_keepout um to either side
# of the edge along its whole length, which is taken away before the
# database is saved.
set patch_keepout 0.3
# On a layer whose preferred direction crosses the edge, the band is
# different. In route-top-33 the markers were V2 vias on the M2 track at
# u_part_0's north edge (y = 466.56 um), whose M3 enclosure came 17 nm from
# the partition's M3 obstruction, which stops 31 nm inside the outline.
# A band there on both sides of the edge blocks every M3 wire that ends
# within it: along the whole edge it took the first pass of the reroute
# from 0 to 93 markers (the fourth pass, 30 minutes in, still had 73), and
# 16 um of it to 321. Spans of 1 and 3 um about each marker took the 2
# markers to 1 and left that one, each time with the via moved just beyond
# the keep-out. So on such a layer the keep-out lies inside the outline
# only, patch_keepout um deep along the whole edge: it fills the gap
# between the edge and the obstruction, and only shapes closer to the edge
# than the layer's spacing meet it.

proc macro_keepouts {markers} {
  global block dbu patch_keepout
  set tech [[ord::get_db] getTech]
  set keepouts {}
  set done [dict create]
  foreach marker $markers {
    lassign $marker names box insts layer
    set macro ""
    foreach name $insts {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]])} {
        set macro $inst
      }
    }
    set tech_layer [expr {$layer eq "" ? "NULL" : [$tech findLayer $layer]}]
    if {$macro eq "" || $tech_layer eq "NULL"} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set cx [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set cy [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set bbox [$macro getBBox]
    set grow [expr {round($patch_keepout * $dbu)}]
    # The edge nearest the marker
    set edges [list \
      [list [expr {abs($cx - [$bbox xMin])}] x [$bbox xMin]] \
      [list [expr {abs($cx - [$bbox xMax])}] x [$bbox xMax]] \
      [list [expr {abs($cy - [$bbox yMin])}] y [$bbox yMin]] \
      [list [expr {abs($cy - [$bbox yMax])}] y [$bbox yMax]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance axis at
    # An upright edge (axis x) runs along a VERTICAL layer.
    set along [expr {($axis eq "x") == ([$tech_layer getDirection] eq "VERTICAL")}]
    set key "[$macro getName] $layer $axis $at"
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    set low  [expr {$axis eq "x" ? [$bbox xMin] : [$bbox yMin]}]
    if {$along} {
      set from [expr {$at - $grow}]
      set to   [expr {$at + $grow}]
    } elseif {$at == $low} {
      set from $at
      set to   [expr {$at + $grow}]
    } else {
      set from [expr {$at - $grow}]
      set to   $at
    }
    if {$axis eq "x"} {
      set box [list $from [$bbox yMin] $to [$bbox yMax]]
    } else {
      set box [list [$bbox xMin] $from [$bbox xMax] $to]
    }
    utl::info FLW 148 [format "Keep-out on %s along the %s edge of %s at %.3f um, %s." \
      $layer [expr {$axis eq "x" ? "upright" : "level"}] [$macro getName] [expr {double($at) / $dbu}] \
      [expr {$along ? "on both sides" : "inside the outline"}]]
    lappend keepouts [odb::dbObstruction_create $block $tech_layer {*}$box]
  }
  return $keepouts
}

# Signal nets to reroute for a list of markers
proc patch_nets {markers} {
  global block dbu patch_reach
  set chosen [dict create]
  foreach marker $markers {
    lassign $marker names box insts layer
    foreach name $names {
      # The report keeps the database's escapes in bus names.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 141 "Marker net $name is not in the database"
      }
      dict set chosen $name $net
    }
    lassign $box x1 y1 x2 y2
    set reach [expr {round($patch_reach * $dbu)}]
    set x1 [expr {round($x1 * $dbu) - $reach}]
    set y1 [expr {round($y1 * $dbu) - $reach}]
    set x2 [expr {round($x2 * $dbu) + $reach}]
    set y2 [expr {round($y2 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set chosen [$net getName] $net
        }
      }
    }
  }
  return [dict values $chosen]
}

set report  $level_dir/reports/[string range $from 2 end]_drc.rpt
set markers [report_markers $report]
utl::info FLW 142 "The route of $from left [llength $markers] markers."

save_stage $to
set kept_report $report
set best    [llength $markers]
set current 1

if {[llength $markers]} {
  set_routing_layers \
    -signal $min_signal_layer-$top_signal_layer \
    -clock $min_clock_layer-$top_signal_layer
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set edge_blockages [block_macro_edges $macro_names]
  global_route -congestion_iterations 30 -allow_congestion

  for {set round 0} {$round < $patch_rounds && [llength $markers]} {incr round} {
    set nets [patch_nets $markers]
    utl::info FLW 143 "Patch round $round: [llength $markers] markers, [llength $nets] nets rerouted: [join [lmap net $nets {$net getName}] {, }]"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set keepouts [macro_keepouts $markers]
    utl::info FLW 147 "Patch round $round: [llength $keepouts] keep-outs beside macros."
    set report $level_dir/reports/${to_stem}_drc_$round.rpt
    route_details $report
    remove_blockages $keepouts
    set markers [report_markers $report]
    utl::info FLW 145 "Patch round $round left [llength $markers] markers."
    if {[llength $markers] < $best} {
      remove_blockages $edge_blockages
      save_stage $to
      set kept_report $report
      set edge_blockages [block_macro_edges $macro_names]
      set best [llength $markers]
      set current 1
    } else {
      set current 0
      break
    }
  }
  remove_blockages $edge_blockages
}

# The markers of the database as saved, for a pass that follows
if {[file exists $kept_report]} {
  file copy -force $kept_report $level_dir/reports/${to_stem}_drc.rpt
} else {
  set stream [open $level_dir/reports/${to_stem}_drc.rpt w]
  close $stream
}

if {$best} {
  utl::warn FLW 144 "The patch left $best markers."
}

# The checks read the database as saved. When the last round was not kept,
# the saved database is the ECO's, whose stage ran the same checks.
if {$current} {
  set antennas [check_antennas -report_file $level_dir/reports/antenna_patch.rpt]
  fail_on_faults [concat \
    [unrouted_nets] \
    [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
    [illegal_placement] \
    [unconnected_supplies]]
} else {
  utl::info FLW 146 "The last round was not kept; $to is the database of $from."
}
