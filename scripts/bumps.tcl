# -----------------------------------------------------------------------------
# bumps.tcl : bump map and M9 feed points of the top
# -----------------------------------------------------------------------------
# LAYOUT=build/lomond_swz/5_pdn.odb [MAP=bumps.csv] [CONFIG=signoff/lomond_swz.toml]
#   openroad -exit -no_init scripts/bumps.tcl
# Writes sources.toml beside the map, the lines of the [power] table.
# Fails when a bump has no M9 strap of its own net under its pad, or when the
# power sources of CONFIG differ from the feed points found.

set pitch      50.0
set first      25.0
set pad        16.0
set pad_layer  M9

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
if {[catch {
  set layout $::env(LAYOUT)
  if {![file readable $layout]} {
    error "cannot read $layout"
  }
  read_db $layout
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
} message]} {
  puts "MISS  $message"
  puts "BUMPS FAIL: the layout could not be read"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Straps of each net on the pad layer as {x_min x_max y_min y_max} in um
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "no net $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $pad_layer} {
        dict lappend straps $name [list [um [$shape xMin]] [um [$shape xMax]] [um [$shape yMin]] [um [$shape yMax]]]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Bump (i, j) is VDD when i + j is even. A pad that crosses the die's edge is
# cut back to it. Every strap of the bump's net that lies wholly under the
# pad's width and passes the bump's height is fed along the pad's length, at
# the bump's height and every feed_step um either side of it within the pad.
# With one point a strap at the bump's height, run route-top-2 carried up to
# 17.8 mA in a single M9 segment next to each point, which the pad's own
# metal spreads over its whole length.
set feed_step 2.0
set points [dict create VDD {} VSS {}]
set rows {}
set half [expr {$pad / 2}]
for {set j 0} {$first + $j * $pitch < [um [$die yMax]]} {incr j} {
  for {set i 0} {$first + $i * $pitch < [um [$die xMax]]} {incr i} {
    set x   [expr {$first + $i * $pitch}]
    set y   [expr {$first + $j * $pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set box [list \
      [expr {max($x - $half, [um [$die xMin]])}] [expr {max($y - $half, [um [$die yMin]])}] \
      [expr {min($x + $half, [um [$die xMax]])}] [expr {min($y + $half, [um [$die yMax]])}]]
    lassign $box pad_left pad_bottom pad_right pad_top

    set feeds {}
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {$left >= $pad_left && $right <= $pad_right && $bottom <= $y && $top >= $y} {
        lappend feeds [format "%.1f" $centre]
        set reach [expr {int(floor(($half - 1.0) / $feed_step))}]
        for {set k -$reach} {$k <= $reach} {incr k} {
          set feed_y [expr {$y + $k * $feed_step}]
          if {$feed_y > max($bottom, $pad_bottom) && $feed_y < min($top, $pad_top)} {
            dict lappend points $net [list [format "%.1f" $centre] [format "%.1f" $feed_y]]
          }
        }
      }
    }
    if {![llength $feeds]} {
      miss [format "bump (%d, %d) at (%.1f, %.1f) has no %s strap under its pad" $i $j $x $y $net]
    }
    lappend rows [format "B%d_%d,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%d,%s" $i $j $net $x $y \
      $pad_left $pad_bottom $pad_right $pad_top [llength $feeds] [join $feeds " "]]
  }
}

set map [expr {[info exists ::env(MAP)] ? $::env(MAP) : [file join [file dirname $layout] bumps.csv]}]
set out [open $map w]
puts $out "bump,net,x_um,y_um,pad_left_um,pad_bottom_um,pad_right_um,pad_top_um,feeds,feed_x_um"
puts $out [join $rows \n]
close $out
puts "Bump map of [llength $rows] bumps in $map"
foreach name {VDD VSS} {
  puts "$name: [llength [dict get $points $name]] feed points"
}

# The feed points as the [power] table's lines, for the sign-off configuration
set listing [file join [file dirname $map] sources.toml]
set out [open $listing w]
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  set line "   "
  foreach point [lsort -real -index 1 [lsort -real -index 0 [dict get $points $name]]] {
    lassign $point x y
    set item [format { ["M9", %5.1f, %5.1f],} $x $y]
    if {[string length $line] + [string length $item] > 78} {
      puts $out $line
      set line "   "
    }
    append line $item
  }
  puts $out $line
  puts $out "\]"
}
close $out
puts "Sources for the configuration in $listing"

# -----------------------------------------------------------------------------
# Sign-off sources
# -----------------------------------------------------------------------------
if {[info exists ::env(CONFIG)]} {
  set channel [open $::env(CONFIG)]
  set text [read $channel]
  close $channel
  foreach name {VDD VSS} {
    set start [string first "sources.$name" $text]
    if {$start < 0} {
      miss "$::env(CONFIG) gives no sources.$name"
      continue
    }
    set body [string range $text $start [string first "\n\]" $text $start]]
    set listed {}
    foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([\d.]+),\s*([\d.]+)\s*\]} $body] {
      lappend listed [list [format "%.1f" $x] [format "%.1f" $y]]
    }
    set found [lsort [dict get $points $name]]
    set listed [lsort $listed]
    foreach point $listed {
      if {$point ni $found} {
        miss "$name source ($point) in $::env(CONFIG) is on no $name strap under a bump"
      }
    }
    foreach point $found {
      if {$point ni $listed} {
        miss "$name feed point ($point) is missing from $::env(CONFIG)"
      }
    }
  }
}

if {[llength $misses]} {
  puts "BUMPS FAIL: [llength $misses] misses"
  exit 1
}
puts "BUMPS PASS"
exit 0
