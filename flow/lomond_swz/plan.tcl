# -----------------------------------------------------------------------------
# plan.tcl : lomond_swz region sizes shared by the hooks
# -----------------------------------------------------------------------------
# The partitions stand in one column, partition 0 at the north, between the
# west spine and the east strip, with the north cap above them. Widths are
# whole columns of 0.432 um (8 sites, 9 M5 tracks) and heights whole bands of
# 2.16 um (8 rows, 45 M4 tracks), so that every partition keeps its rows and
# pin tracks in step with the top's.
set column_step 0.432
set band_step   2.16

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The spine holds the two store macros in one column (16.72 um) and, beside
# them, the sequencer and the interface groups that drive the partitions'
# west pins (84 columns). The strip holds the row port buffers, about eight
# BUFx2 to a row once the partitions' halo is taken off (10 columns). The
# core keeps two columns clear of the west and east pins, and four rows
# around every macro and partition stay clear of cells.
set spine_width    [expr {84 * $column_step}]
set strip_width    [expr {10 * $column_step}]
set margin_x       [expr {2 * $column_step}]
set halo           1.08

# The cap holds the fill buffer's macros in one row, its input registers in
# the bands above them and its line registers in the bands below. With the
# cap only as tall as the macros, the registers spilled into the channel
# under partition 0 and no hold buffer found a site there.
set cap_bands_above 2
set cap_bands_below 2

# Channels between partitions are rounded up from 10 um to whole bands, and
# 12 um is the limit.
set channel_target 10.0
set channel_limit  12.0

# -----------------------------------------------------------------------------
# Objects
# -----------------------------------------------------------------------------
set part_master  [lindex $block_names 0]
set store_master fakeram_256x64
set fill_master  fakeregfile_64x64

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master by the last index in their names, as a sorted dict
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 101 "No index in the name of [$inst getName]"
    }
    dict set found $index $inst
  }
  if {![dict size $found]} {
    utl::error FLW 102 "No instance of $master"
  }
  return [lsort -stride 2 -integer -index 0 $found]
}

# The first band at or above a height in um
proc band_above {height} {
  global band_step
  return [expr {ceil($height / $band_step - 1e-6) * $band_step}]
}

# The partition pitch from the north edge of one to that of the next
proc partition_pitch {height} {
  global band_step channel_target channel_limit
  set pitch [band_above [expr {$height + $channel_target}]]
  if {$pitch - $height > $channel_limit} {
    utl::error FLW 103 [format "Channel of %.2f um is over the %g um limit" \
      [expr {$pitch - $height}] $channel_limit]
  }
  return $pitch
}
