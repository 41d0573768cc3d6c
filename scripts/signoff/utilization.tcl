# -----------------------------------------------------------------------------
# utilization.tcl : partition utilization and channels between partitions
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] layout.tcl]

# The requirement states 46% as a whole percentage, so a final figure that
# rounds to 46 meets it and one that rounds to 45 or 47 does not.
set target_pct    46.0
set tolerance_pct 0.5
set channel_um    12.0
set part          swz_part
set copies        4

if {[catch {
  set level  $::env(CHECK_LEVEL)
  if {$level eq $part} {
    set layout [expr {[info exists ::env(PART_PLACED)] ? $::env(PART_PLACED) : "build/$part/6_place.odb"}]
  } else {
    set layout [layout_of $level TOP_LAYOUT]
  }
  set design [read_layout $layout]
  if {$design ne $level} {
    error "$layout holds $design, not $level"
  }
} message]} {
  miss $message
  verdict UTILIZATION
}
puts "Reading $level from $layout"

# -----------------------------------------------------------------------------
# Partition utilization
# -----------------------------------------------------------------------------
# The requirement sets the placed utilization, so the partition is judged on
# its placed database, before the tree and repairs add their cells.
# Cells, taps and macros over the core, without spacers
if {$level eq $part} {
  set area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock] || ([string match CORE* $type] && $type ne "CORE_SPACER")} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$unplaced} {
    miss "$unplaced instances are not placed in $layout"
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    miss "$layout has no core area"
    verdict UTILIZATION
  }
  set utilization [expr {100.0 * $area / $core_area}]
  puts [format "utilization %.2f%% (%.0f of %.0f um2), target %g%% +- %g" \
    $utilization $area $core_area $target_pct $tolerance_pct]
  puts [format "FIGURE utilization_pct %.2f" $utilization]
  if {abs($utilization - $target_pct) > $tolerance_pct} {
    miss [format "utilization %.2f%% is not %g%%" $utilization $target_pct]
  }
}

# -----------------------------------------------------------------------------
# Channels between partitions
# -----------------------------------------------------------------------------
# Gaps between copies in one column
if {$level ne $part} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != $copies} {
    miss "[llength $boxes] copies of $part, planned $copies"
  }
  set boxes [lsort -integer -decreasing -index 2 $boxes]
  set widest ""
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] upper upper_x0 upper_y0 upper_x1 upper_y1
    lassign [lindex $boxes $index] lower lower_x0 lower_y0 lower_x1 lower_y1
    set channel [um [expr {$upper_y0 - $lower_y1}]]
    puts [format "channel %-10s to %-10s %6.2f um" $upper $lower $channel]
    if {$upper_x1 <= $lower_x0 || $lower_x1 <= $upper_x0} {
      miss "$upper and $lower do not stand in one column"
    }
    if {$channel < 0} {
      miss "$upper overlaps $lower"
    } elseif {$channel > $channel_um} {
      miss [format "channel of %.2f um between %s and %s, at most %g" $channel $upper $lower $channel_um]
    }
    if {$widest eq "" || $channel > $widest} {
      set widest $channel
    }
  }
  if {$widest ne ""} {
    puts [format "FIGURE channel_um %.2f" $widest]
  }
}

verdict UTILIZATION
