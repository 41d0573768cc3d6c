# -----------------------------------------------------------------------------
# macros.tcl : lomond_swz partition and SRAM placement
# -----------------------------------------------------------------------------
source $hook_dir/plan.tcl

# The plan's halo, written out as the common floorplan check reads it
set macro_halo {1.08 1.08}

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

set m4_grid  [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

set site_step [dbu $site_width]
set row_step  [dbu $row_height]
set halo_y    [dbu [lindex $macro_halo 1]]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Places a macro at x and at the first row from y, stepping by rows in the
# direction of step, where the pins of the probe pin sit on M4 tracks.
proc place_on_tracks {inst orient x y step probe} {
  global m4_origin m4_step
  $inst setOrient $orient
  set pin [$inst findITerm $probe]
  for {set tries 0} {$tries < 16} {incr tries} {
    $inst setLocation $x $y
    set box [$pin getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step == 0} {
      break
    }
    set y [expr {$y + $step}]
  }
  if {$tries == 16} {
    utl::error FLW 110 "No row puts the pins of [$inst getName] on M4 tracks"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 111 [format "%-40s %-4s at (%8.3f, %8.3f) to (%8.3f, %8.3f)" \
    [$inst getName] $orient [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  return $box
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Partition p serves rows 32p to 32p+31, so the copies stand in index order
# from the north down, upright, since a mirror would reverse their lanes.
# Each sits on a whole band, which keeps its M4 pins on the top's tracks.
set parts      [instances_of $part_master]
set count      [dict size $parts]
set part_x     [dbu $spine_width]
set part_pitch [dbu [partition_pitch [um [[$db findMaster $part_master] getHeight]]]]
set part_y     [dbu [band_above [um [$core yMin]]]]

dict for {index inst} $parts {
  $inst setOrient R0
  $inst setLocation $part_x [expr {$part_y + ($count - 1 - $index) * $part_pitch}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 112 [format "Partition %d at (%.3f, %.3f) to (%.3f, %.3f)" $index \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels between partitions carry only wires, so their rows are cut away
# before the taps go in. Cells that the placer put there hung the clock tree
# 150 um out from the spine, and a placement blockage there counts into the
# fixed area of every fence region in global placement.
set ordered [dict values $parts]
set west [[lindex $ordered 0] getBBox]
foreach upper [lrange $ordered 0 end-1] lower [lrange $ordered 1 end] {
  set bottom [[$lower getBBox] yMax]
  set top    [[$upper getBBox] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set step   [$row getSpacing]
    set east_x [expr {$origin_x + (([$west xMax] - $origin_x + $step - 1) / $step) * $step}]
    set sites  [$row getSiteCount]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_spine $site $origin_x $origin_y $orient HORIZONTAL \
      [expr {([$west xMin] - $origin_x) / $step}] $step
    odb::dbRow_create $block ${name}_strip $site $east_x $origin_y $orient HORIZONTAL \
      [expr {$sites - ($east_x - $origin_x) / $step}] $step
  }
}

set north_part [[dict get $parts 0] getBBox]

# -----------------------------------------------------------------------------
# Descriptor store
# -----------------------------------------------------------------------------
# Both store macros stand in one column at the west end of the cap and the
# spine, store 0 on top, right under the command pins. The command index
# goes straight to their address pins, so they are mirrored to face their
# pins east, towards the command and sequencer logic.
set store_x [$core xMin]
set y       [snap_down [expr {[$core yMax] - [[$db findMaster $store_master] getHeight]}] [$core yMin] $row_step]
dict for {index inst} [instances_of $store_master] {
  set box [place_on_tracks $inst MY $store_x $y [expr {-$row_step}] {addr_in[0]}]
  set y [snap_down [expr {[$box yMin] - [[$inst getMaster] getHeight]}] [$core yMin] $row_step]
}

# -----------------------------------------------------------------------------
# Fill buffer
# -----------------------------------------------------------------------------
# The eight slices stand in one row in the cap, slice 0 at the west, on the
# first band above the north partition's halo, where their pins fall on M4
# tracks. Each faces west, towards the spine that its read data go to, and
# keeps a channel on that side for its pins, the input register bits that
# feed it and their port buffers (64 of each, about 30 um2, under 40% of the
# channel's rows). Slice 0 stands over the north partition, which leaves the
# spine's north end open between the store and the partition for the 512
# read data wires that turn south there.
set fill_channel   [dbu [expr {12 * $column_step}]]
set y [dbu [expr {[band_above [um [expr {[$north_part yMax] + $halo_y}]]] + $cap_bands_below * $band_step}]]
set x [expr {[$north_part xMin] + $fill_channel}]

dict for {index inst} [instances_of $fill_master] {
  set x   [snap_down $x [$core xMin] $site_step]
  set box [place_on_tracks $inst R0 $x $y $row_step {rdata_out[0]}]
  if {[$box yMax] + $halo_y > [$core yMax]} {
    utl::error FLW 113 "Fill buffer slice $index reaches out of the core"
  }
  set x [expr {[$box xMax] + $fill_channel}]
}
if {$x - $fill_channel > [$core xMax]} {
  utl::error FLW 114 "The fill buffer does not fit in the cap"
}
