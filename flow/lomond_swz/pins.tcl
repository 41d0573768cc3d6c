# -----------------------------------------------------------------------------
# pins.tcl : lomond_swz port placement
# -----------------------------------------------------------------------------
source $hook_dir/plan.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]

set side_layer  M4
set north_layer M5
set side_size   {0.240 0.024}
set north_size  {0.024 0.240}

# Group spacing of 10 M4 tracks on the west edge
set group_pitch [dbu 0.48]

lassign [[$block findTrackGrid [$tech findLayer $side_layer]]  getGridPatternY 0] side_origin  side_count  side_step
lassign [[$block findTrackGrid [$tech findLayer $north_layer]] getGridPatternX 0] north_origin north_count north_step

# Places a port on the west, east or north edge at the track nearest to
# position, which is y on the sides and x on the north edge.
proc place_port {name side position} {
  global die side_layer north_layer side_size north_size
  global side_origin side_step north_origin north_step
  if {$side eq "north"} {
    set x [expr {$north_origin + round(double($position - $north_origin) / $north_step) * $north_step}]
    set location [list [um $x] [um [$die yMax]]]
    set layer $north_layer
    set size  $north_size
  } else {
    set y [expr {$side_origin + round(double($position - $side_origin) / $side_step) * $side_step}]
    set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    set location [list [um $edge] [um $y]]
    set layer $side_layer
    set size  $side_size
  }
  place_pin -pin_name $name -layer $layer -pin_size $size -location $location -force_to_die_boundary
}

# The partition pin that a port is wired to, or nothing
proc partition_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::part_master} {
      return $iterm
    }
  }
  return ""
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ports spread evenly from low to high, in order
proc spread {names side low high} {
  set count [llength $names]
  set index 0
  foreach name $names {
    place_port $name $side [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    incr index
  }
}

# Ports from north to south at the group pitch, centred on y
proc column {names centre} {
  set top [expr {$centre + ([llength $names] - 1) * $::group_pitch / 2}]
  foreach name $names {
    place_port $name west $top
    set top [expr {$top - $::group_pitch}]
  }
}

# -----------------------------------------------------------------------------
# East edge
# -----------------------------------------------------------------------------
# Every row port stands level with the partition pin that drives it, so the
# rows leave in the array's order, row 0 at the north, and the port buffers
# in the strip need no wire along the edge.
set rows [concat [bus row_data] [bus row_valid]]
foreach name $rows {
  set pin [partition_pin $name]
  if {$pin eq ""} {
    utl::error FLW 120 "Port $name is not wired to a partition"
  }
  place_port $name east [centre_y [$pin getBBox]]
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------
# Command pins stand over the store column. The nine index bits of the 512
# store entries and cmd_valid sit at its east end, nearest the address pins
# of the store macros, since the index goes straight to them.
set store_box [[dict get [instances_of $store_master] 0] getBBox]
set index_bits 9
set command [bus cmd_data]
spread [concat \
  [lreverse [lrange $command $index_bits end]] \
  cmd_ready cmd_valid \
  [lreverse [lrange $command 0 [expr {$index_bits - 1}]]]] \
  north [$core xMin] [$store_box xMax]

# Slice m of the fill buffer holds fill_data bits 64m to 64m+63, whose pins
# stand over the slice and the channel west of it. The handshake pins open
# the first channel.
set fill_data  [bus fill_data]
set slice_bits [expr {[llength $fill_data] / [dict size [instances_of $fill_master]]}]
set low [$store_box xMax]
dict for {slice inst} [instances_of $fill_master] {
  set high [[$inst getBBox] xMax]
  set names [lrange $fill_data [expr {$slice * $slice_bits}] [expr {($slice + 1) * $slice_bits - 1}]]
  if {$slice == 0} {
    set names [concat fill_valid fill_ready $names]
  }
  spread $names north $low $high
  set low $high
}

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------
# The store column stands against the west edge, so no port goes beside it
# or within a band below it.
set stores [instances_of $store_master]
set west_limit [$die yMax]
foreach inst [dict values $stores] {
  set west_limit [expr {min($west_limit, [[$inst getBBox] yMin] - [dbu $band_step])}]
}

# Scan ports of each partition stand level with its own scan pins, moved
# down as one group where they would reach the store column.
set parts [instances_of $part_master]
set scan_low {}
dict for {index inst} $parts {
  set levels {}
  foreach name [concat [bus scan_in] [bus scan_out]] {
    set pin [partition_pin $name]
    if {$pin ne "" && [$pin getInst] eq $inst} {
      dict set levels $name [centre_y [$pin getBBox]]
    }
  }
  set shift [expr {max(0, [tcl::mathfunc::max {*}[dict values $levels]] - $west_limit)}]
  dict for {name level} $levels {
    place_port $name west [expr {$level - $shift}]
  }
  lappend scan_low [expr {[tcl::mathfunc::min {*}[dict values $levels]] - $shift}]
}

# The clock enters level with the middle channel. The tree builder puts its
# root at the centre of the sinks' bounding box, which spans the die, and an
# entry level with the channel under partition 0 cost 130 ps of wire
# buffers on the way down to the root.
set middle [expr {[dict size $parts] / 2}]
set upper [[dict get $parts [expr {$middle - 1}]] getBBox]
set lower [[dict get $parts $middle] getBBox]
set clocks {clk rst_n test_mode scan_en}
column $clocks [expr {([$upper yMin] + [$lower yMax]) / 2}]

# APB, its clock and reset and the pclk chain stand level with the channel
# under partition 0, beside the APB slave and the store that it reaches.
set upper [[dict get $parts 0] getBBox]
set lower [[dict get $parts 1] getBBox]
set channel_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
set scan_top [expr {[llength [bus scan_in]] - 1}]
set apb [concat \
  pclk preset_n "scan_in\[$scan_top\]" "scan_out\[$scan_top\]" \
  apb_psel apb_penable apb_pwrite [bus apb_paddr] [bus apb_pwdata] \
  apb_pready apb_pslverr [bus apb_prdata]]
set apb_bottom [expr {$channel_y - $group_pitch / 2}]
column $apb [expr {$apb_bottom + ([llength $apb] - 1) * $group_pitch / 2}]

# The top's own clk chains, one below each partition's scan ports from the
# south, since the chains are cut into bands of the flops by height.
set chain 0
for {set bit 0} {$bit < $scan_top} {incr bit} {
  if {[partition_pin "scan_in\[$bit\]"] ne ""} {
    continue
  }
  set part [expr {([dict size $parts] - 1 - $chain) % [dict size $parts]}]
  column [list "scan_in\[$bit\]" "scan_out\[$bit\]"] [expr {[lindex $scan_low $part] - 4 * $group_pitch}]
  incr chain
}
