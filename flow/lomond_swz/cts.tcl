# -----------------------------------------------------------------------------
# cts.tcl : lomond_swz clock tree plan
# -----------------------------------------------------------------------------
# Clock nets route on M4 to M7. The trunk runs up the spine, where M6 and M7
# (11.9 and 12.5 ohm/um) would allow longer spans, but the tree sized on them
# left 230 ps of slew at SS and 160 ps of skew. Sized on M4 and M5 (20.3 and
# 19.3 ohm/um), as in the partitions, the builder spaces its buffers closer
# and the skew fell to 120 ps.
set clock_wire_layers {M4 M5}

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_tree_options {}

# The fill port, fill buffer and fill bus registers of one gate spread over
# the cap, the spine and the channels between partitions. Gates with more
# than 16 registers are cloned for each 60 um square that holds 16 of them
# and drive their trees as ICGx4.
set clock_gate       ICGx4_ASAP7_75t_L
set clock_gate_sinks 16
set gate_span        60

set macro_clock_buffer BUFx4_ASAP7_75t_L
set entry_buffer       BUFx12f_ASAP7_75t_L
set entry_ports        {clk pclk}

set setup_margin 0
set hold_margin  10

# Clock wires longer than this get a buffer once the tree is built. The
# builder routes round the partitions and left spans of up to 150 um. At a
# 50 um limit the worst clock slew in the top's trial tree was 84.1 ps at SS,
# at a wire buffer driving its full span, over the 80 ps clock-path limit.
set clock_wire_limit 40

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------
# The tree builder puts the SRAMs' clock buffers on the tree that it builds
# for macros, beside the partition pins, and that tree shares only its root
# with the registers' tree (route-top-10: the store's clock came through
# clkbuf_0_clk, with none of the port registers' buffers). The buffers are
# therefore taken off the clock while the tree is built, and then hung on
# the nearest leaf of the register tree outside any clock gate, from where
# the latency trim pads them like any other group.
proc detach_macro_clocks {} {
  set ::macro_clock_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![is_clock_input $iterm]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]
            && $driver ni $::macro_clock_buffers} {
          lappend ::macro_clock_buffers $driver
          [$driver findITerm A] disconnect
        }
      }
    }
  }
}

# Buffers that drive register clock pins and have no clock gate above them
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $inst in $::macro_clock_buffers} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    set gated 0
    set driver $inst
    while {$driver ne ""} {
      set input [[$driver findITerm A] getNet]
      set driver ""
      if {$input eq "NULL"} {
        break
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      if {$driver ne "" && ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
    }
    if {!$gated} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc hang_macro_clocks {} {
  set leaves [register_leaves]
  foreach buffer $::macro_clock_buffers {
    lassign [$buffer getLocation] x y
    set nearest ""
    set distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $span < $distance} {
        set nearest $leaf
        set distance $span
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 106 "No register leaf for [$buffer getName]"
    }
    [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  }
  utl::info FLW 107 "Hung [llength $::macro_clock_buffers] SRAM clock buffers on register leaves."
}

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------
# Each partition's clock comes from its root clock gate alone, so the tree
# builder would see a one-sink net behind a gate and never read the
# partition's insertion delay. The partition pins therefore join the root
# net while the tree is built, as sinks with the insertion delay of their
# Liberty view, and the tree holds the registers back to match. The gates
# go back in front of the pins afterwards, on the net that reached each pin.
proc before_clock_tree {} {
  detach_macro_clocks
  set ::root_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::block_names} {
      continue
    }
    set pin  [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 72 "The clock of [$inst getName] comes from no clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    lappend ::root_gates [list $pin $gate_clock [$pin getNet]]
    $gate_clock disconnect
    $pin disconnect
    $pin connect $root
  }
}

proc after_clock_tree {} {
  foreach entry $::root_gates {
    lassign $entry pin gate_clock gated
    set net [$pin getNet]
    $pin disconnect
    $gate_clock connect $net
    $pin connect $gated
    $gated setSigType CLOCK
  }
  hang_macro_clocks

  # The builder leaves gates and buffers over the partitions, and only once
  # they are legal do the long wires show.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  repair_clock_nets -max_wire_length $::clock_wire_limit
  detailed_placement
  rebuffer_crossing_chains
  detailed_placement
  trim_latencies
  size_clock_drivers

  # Scan enable and test mode are repaired here with the mode's case
  # analysis lifted, as sign-off times them. Placement repairs under the case
  # analysis and skips their loads, and the top does not repair at global
  # route, so in run route-top-1 the 3,648 scan enable loads had 114.5 ns of
  # slew, and in route-top-2 the clock gates' test enables up to 2.49 ns.
  # The partition's global-route repair buffers its own.
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design
}

# -----------------------------------------------------------------------------
# Clock wires across the partitions
# -----------------------------------------------------------------------------
# repair_clock_nets buffers a long clock wire along its straight line, and
# the legalization then moves each buffer that fell on a partition to the
# nearest strip, east or west. In route-top-24 the chain from
# clkbuf_1_1_1_clk, at the east end of the channel below partition 1, ran
# up the east strip and then crossed to the west strip (wire11746 to
# wire11745, 122 um apart); the router took that net down to the channel
# and along it on M2 for 113 um, and its load read 249 ps of slew at SS, TT
# and FF alike, against the SDC's 80 ps clock-path limit (make clockslew).
# Two more nets from the west strip over partition 0 to the cap read 130
# and 80 ps.
#
# Each clock net with one load whose straight line from driver to load
# crosses a partition or macro is therefore taken out with the whole chain
# of one-load wire buffers (wire*, max_length*) that it belongs to, and the
# chain's head is buffered again to the chain's last loads along the path
# around that block: down or up to the channel beside it, along the channel
# and back (whichever is shorter), a buffer (detour_buffer) at most every
# clock_wire_limit um. The latency trim that follows balances the result.
set detour_buffer BUFx12f_ASAP7_75t_L
set detour_clear  1.5

proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# The first block whose inside the straight line between two points meets,
# sampled every half micron; empty where none
proc block_across {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {max(2, int((abs($x1 - $x0) + abs($y1 - $y0)) / (0.5 * $dbu)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    foreach box $::detour_boxes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

# Points of the path around a block from (x0 y0) to (x1 y1)
proc detour_path {box x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clear [expr {round($::detour_clear * $dbu)}]
  set best {}
  set best_length 0
  foreach yc [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]] {
    set path [list [list $x0 $y0] [list $x0 $yc] [list $x1 $yc] [list $x1 $y1]]
    set length [path_length $path]
    if {$best eq "" || $length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  return $best
}

proc path_length {path} {
  set length 0
  for {set at 1} {$at < [llength $path]} {incr at} {
    lassign [lindex $path [expr {$at - 1}]] xa ya
    lassign [lindex $path $at] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

proc path_point {path distance} {
  for {set at 1} {$at < [llength $path]} {incr at} {
    lassign [lindex $path [expr {$at - 1}]] xa ya
    lassign [lindex $path $at] xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $step || $at == [llength $path] - 1} {
      set part [expr {$step > 0 ? min(1.0, $distance / double($step)) : 0.0}]
      return [list [expr {round($xa + ($xb - $xa) * $part)}] [expr {round($ya + ($yb - $ya) * $part)}]]
    }
    set distance [expr {$distance - $step}]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer that repair_clock_nets or repair_design put on a long wire
proc is_wire_buffer {inst} {
  return [expr {[regexp {^(wire|max_length)[0-9]+$} [$inst getName]]
                && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

proc rebuffer_crossing_chains {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set ::detour_boxes [block_boxes]
  set limit [expr {$::clock_wire_limit * $dbu}]
  set done 0
  set placed 0
  # Found again after each chain, since a chain's nets leave the database
  for {set turn 0} {$turn < 50} {incr turn} {
    set crossing ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set driver [net_driver $net]
      set loads  [net_loads $net]
      if {$driver eq "" || [llength $loads] != 1} {
        continue
      }
      lassign [$driver getAvgXY] ok x0 y0
      lassign [[lindex $loads 0] getAvgXY] ok x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $limit && [block_across $x0 $y0 $x1 $y1] ne ""} {
        set crossing $net
        break
      }
    }
    if {$crossing eq ""} {
      break
    }
    # Up to the head: the first driver that is no one-load wire buffer
    set head $crossing
    while 1 {
      set inst [[net_driver $head] getInst]
      if {![is_wire_buffer $inst]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [llength [net_loads $input]] != 1} {
        break
      }
      set head $input
    }
    # Down to the tail: through one-load wire buffers
    set chain {}
    set tail $head
    while 1 {
      set loads [net_loads $tail]
      if {[llength $loads] != 1 || ![is_wire_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      set tail [[$inst findITerm Y] getNet]
    }
    set driver [net_driver $head]
    set sinks  [net_loads $tail]
    lassign [$driver getAvgXY] ok x0 y0
    # The tail's loads at their mean place
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x1 [expr {round($sx / double([llength $sinks]))}]
    set y1 [expr {round($sy / double([llength $sinks]))}]
    set name [$crossing getName]
    set box [block_across $x0 $y0 $x1 $y1]

    # The chain comes out: its loads move to the head net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $head
    }
    foreach inst $chain {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $output ne $head} {
        odb::dbNet_destroy $output
      }
    }

    # Buffers along the path, at most the wire limit apart
    if {$box eq ""} {
      set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    } else {
      set path [detour_path $box $x0 $y0 $x1 $y1]
    }
    set length [path_length $path]
    set count [expr {max(0, int(ceil($length / double($limit))) - 1)}]
    set source $head
    for {set step 1} {$step <= $count} {incr step} {
      lassign [path_point $path [expr {$length * $step / double($count + 1)}]] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::detour_buffer] detour_${done}_$step]
      set net [odb::dbNet_create $block detour_${done}_${step}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $net
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $source
    }
    utl::info FLW 170 [format "Clock net %s crossed a block: a chain of %d wire buffers from %s taken out, %d buffers placed along %.1f um around it." \
      $name [llength $chain] [[$driver getInst] getName] $count [expr {$length / double($dbu)}]]
    incr done
    incr placed $count
  }
  utl::info FLW 171 "Clock chains across blocks: $done rebuilt with $placed buffers."
}

# -----------------------------------------------------------------------------
# Latency trim
# -----------------------------------------------------------------------------
# The top's registers must meet the partitions' own registers, which the
# clock reaches at the partition pin plus the insertion delay of the
# partition's view, and the port registers must stand within 50 ps of the
# registers' mean. The builder balances them coarsely: in the first trial
# the partitions' registers came 70 to 130 ps before the top's mean, and
# the branches that round the partitions came out early too. So every group
# of sinks gets a chain of trim buffers up to the latest group, but no more
# than 200 ps past the mean of the top's registers. A group is a clock gate
# with its registers, the registers that one buffer drives directly, or the
# clock pins of one macro behind its clock buffer. Trimmed up to the mean
# alone, the registers spread from 551 to 824 ps at SS and 2,014 endpoints
# missed hold after the tree (route-top-1).
#
# In route-top-5 the trims of a buffer that drove registers and further
# buffers delayed the groups below it as well, so u_dispatch_2.flush came
# 150 ps after the mean; the macros' clock buffers were never trimmed, so
# the store's clock came 167 ps before it; and a trim BUFx4 added 23 to
# 27 ps at SS once routed, against the 40 ps step assumed, so the trimmed
# groups fell short by a third of their gap. A chain now sits between a
# buffer and its own registers alone when the buffer drives more, macros'
# clock buffers form groups, and the trim is measured again after each
# round and topped up.
set trim_buffer  BUFx4_ASAP7_75t_L
set trim_step    25
set trim_reach  200
set trim_rounds  3

proc sta_pin_name {iterm} {
  return [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Register clock pins below a clock net, through buffers but not gates.
# The buffers passed are noted in ::gated_buffers.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      dict set ::gated_buffers [$inst getName] 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[is_register $inst]} {
      lappend found [sta_pin_name $iterm]
    }
  }
  return $found
}

proc new_trim {name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_buffer] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# A chain of count trim buffers in front of a sink pin, beside its cell
proc insert_trim {iterm count index} {
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [new_trim trim_${index}_$step]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $source
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# One trim buffer between a buffer's output net and the given register
# clock pins, beside the buffer. Returns its input, where further trims go.
proc split_registers {net iterms index} {
  set buffer [new_trim trim_${index}_head]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Arrival at SS of a clock pin, in ps; empty where no rising clk arrives
proc pin_arrival {name} {
  set pin [get_pins $name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk ss]} {
    utl::warn FLW 81 "No rising clk arrival at $name: $arrival"
    return ""
  }
  return [expr {[dict get $arrival clk ss] * 1e12}]
}

# Arrival at SS of each partition's registers, in ps: the partition pin's
# arrival plus the midpoint of the view's clock tree paths
proc partition_insertion {block} {
  set view [open $::env(BUILD_ROOT)/$block/${block}_ss.lib]
  set text [read $view]
  close $view
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 78 "No $type in the SS view of $block"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# Groups as {input pin of the trim, kind, sinks}: kind is gate, buffer,
# split (registers to be taken off a buffer that drives more), macro or
# partition.
proc trim_groups {} {
  set groups {}
  set ::gated_buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        lappend groups [list [$inst findITerm CLK] gate $registers]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::gated_buffers [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers {}
    set macros {}
    set others 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink  [$iterm getInst]
      set clock [is_clock_input $iterm]
      if {$clock && [is_register $sink]} {
        lappend registers $iterm
      } elseif {$clock && [[$sink getMaster] getName] in $::macro_names} {
        lappend macros $iterm
      } else {
        incr others
      }
    }
    if {[llength $macros]} {
      lappend groups [list [$inst findITerm A] macro [lmap iterm $macros {sta_pin_name $iterm}]]
    } elseif {[llength $registers] && !$others} {
      lappend groups [list [$inst findITerm A] buffer [lmap iterm $registers {sta_pin_name $iterm}]]
    } elseif {[llength $registers]} {
      lappend groups [list [list $output $registers] split [lmap iterm $registers {sta_pin_name $iterm}]]
    }
  }
  foreach block $::block_names {
    set insertion [partition_insertion $block]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $block} {
        continue
      }
      set gate ""
      foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      lappend groups [list [$gate findITerm CLK] partition [list "[$inst getName]/clk" $insertion]]
    }
  }
  return $groups
}

# Mean arrival of a group's sinks at SS, in ps
proc group_arrival {kind sinks latency} {
  if {$kind eq "partition"} {
    lassign $sinks pin insertion
    set arrival [pin_arrival $pin]
    return [expr {$arrival eq "" ? "" : $arrival + $insertion}]
  }
  set values {}
  foreach pin $sinks {
    if {$kind eq "macro"} {
      set arrival [pin_arrival $pin]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    } elseif {[dict exists $latency $pin]} {
      lappend values [dict get $latency $pin]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_latencies {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]
  }
  return [list $latency [expr {[dict get $means ss] * 1e12}]]
}

proc trim_latencies {} {
  set_propagated_clock [all_clocks]
  lassign [register_latencies] latency mean
  set groups [trim_groups]

  # The target is the latest group, up to trim_reach past the registers'
  # mean, so that groups that come late are met rather than left late.
  # A lone register on a buffer does not set the target. In route-top-5 the
  # root gates' enable registers of partitions 2 and 3, which sit beside
  # the partitions' clock pins at the end of long branches and load only
  # their gates' enables, came 110 and 75 ps after every other group, and
  # trimming all groups up to them only added latency, and with it 5% of
  # derate on every port path.
  set latest $mean
  set last   none
  foreach group $groups {
    lassign $group pin kind sinks
    if {$kind in {buffer split} && [llength $sinks] == 1} {
      continue
    }
    set arrival [group_arrival $kind $sinks $latency]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set last   "$kind [lindex $sinks 0]"
    }
  }
  set target [expr {min($latest, $mean + $::trim_reach)}]
  foreach group $groups {
    lassign $group pin kind sinks
    set arrival [group_arrival $kind $sinks $latency]
    if {$arrival ne "" && $arrival > $target - 100} {
      utl::info FLW 82 [format "Late group: %s %s and %d more at %.0f ps" $kind [lindex $sinks 0] [expr {[llength $sinks] - 1}] $arrival]
    }
  }
  utl::info FLW 79 [format "Registers' mean %.0f ps, latest group %.0f ps (%s), target %.0f ps at SS." \
    $mean $latest $last $target]

  set index 0
  set added 0
  for {set round 0} {$round < $::trim_rounds} {incr round} {
    if {$round} {
      lassign [register_latencies] latency mean
    }
    set count_round 0
    set next {}
    foreach group $groups {
      lassign $group pin kind sinks
      set arrival [group_arrival $kind $sinks $latency]
      set count [expr {$arrival eq "" ? 0 : int(round(($target - $arrival) / $::trim_step))}]
      if {$count > 0} {
        incr index
        if {$kind eq "split"} {
          set pin [split_registers {*}$pin $index]
          set kind buffer
          incr count -1
          incr count_round
        }
        insert_trim $pin $count $index
        incr count_round $count
        utl::info FLW 76 [format "Trim round %d: %s %s at %.0f ps, %d buffers" \
          $round $kind [[$pin getInst] getName] $arrival $count]
      }
      lappend next [list $pin $kind $sinks]
    }
    set groups $next
    incr added $count_round
    detailed_placement
    if {!$count_round} {
      break
    }
  }
  lassign [register_latencies] latency mean
  set spread {}
  foreach group $groups {
    lassign $group pin kind sinks
    set arrival [group_arrival $kind $sinks $latency]
    if {$arrival ne ""} {
      lappend spread [list $arrival "$kind [lindex $sinks 0]"]
    }
  }
  set spread [lsort -real -index 0 $spread]
  utl::info FLW 75 [format "Trimmed to %.0f ps at SS with %d buffers: groups from %.0f ps (%s) to %.0f ps (%s), registers' mean %.0f ps." \
    $target $added {*}[lindex $spread 0] {*}[lindex $spread end] $mean]
}

# -----------------------------------------------------------------------------
# Clock driver sizing
# -----------------------------------------------------------------------------
# Long spans round the partitions leave some clock inputs above 60 ps at SS.
# The driver of each such net steps up one buffer size, up to three times.
# Sign-off holds clock pins to 60 ps at TT. Sized to 50 ps on placement
# estimates, the line registers' clock pins read up to 67.3 ps at TT once
# routed in route-top-4 (18 pins over), so the target is 40 ps.
set slew_target 40
set buffer_steps {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
}

# Nets of the clock tree from a port, through buffers, inverters and gates.
# Buffers that the wire repair adds leave their nets unmarked as clock nets,
# so the tree is traced instead.
proc clock_tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc size_clock_drivers {} {
  set tree [concat [clock_tree_nets clk] [clock_tree_nets pclk]]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set count 0
    foreach net $tree {
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
      }
      if {$driver eq "" || $worst <= $::slew_target} {
        continue
      }
      # Buffers outside the steps, such as the wire repair's, join them by
      # drive strength.
      set name [[$driver getMaster] getName]
      set step [lsearch $::buffer_steps $name]
      if {$step < 0 && [regexp {^BUFx([0-9]+)} $name -> drive]} {
        set step [expr {$drive < 8 ? 0 : ($drive < 12 ? 1 : ($drive < 16 ? 2 : 3))}]
      }
      if {$step >= 0 && $step < [llength $::buffer_steps] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $::buffer_steps [expr {$step + 1}]]]
        incr count
      }
    }
    utl::info FLW 77 "Clock driver sizing round $round: $count drivers stepped up."
    if {!$count} {
      break
    }
  }
}
