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
# Partition clock pins
# -----------------------------------------------------------------------------
# Each partition's clock comes from its root clock gate alone, so the tree
# builder would see a one-sink net behind a gate and never read the
# partition's insertion delay. The partition pins therefore join the root
# net while the tree is built, as sinks with the insertion delay of their
# Liberty view, and the tree holds the registers back to match. The gates
# go back in front of the pins afterwards, on the net that reached each pin.
proc before_clock_tree {} {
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

  # The builder leaves gates and buffers over the partitions, and only once
  # they are legal do the long wires show.
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  repair_clock_nets -max_wire_length $::clock_wire_limit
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
# Latency trim
# -----------------------------------------------------------------------------
# The top's registers must meet the partitions' own registers, which the
# clock reaches at the partition pin plus the insertion delay of the
# partition's view. The builder balances them coarsely: in the first trial
# the partitions' registers came 70 to 130 ps before the top's mean, and
# the branches that round the partitions came out early too. So each root
# clock gate, and each clock gate or leaf buffer of the top whose registers
# arrive early at SS, gets a chain of trim buffers at its clock input, up to
# the latest group, but no more than 200 ps past the mean of the top's
# registers. Trimmed up to that mean alone, the registers spread from 551 to
# 824 ps at SS and 2,014 endpoints missed hold after the tree; trimmed up to
# the latest group (783 ps), they spread from 673 to 890 ps, and the hold
# misses after repair fell from -64.2 to -39.8 ps at SS (THS -259.7 to -70.1)
# and from -60.9 to -51.1 ps at FF. A trim BUFx4 with its wire added about
# 40 ps at SS in the first trial, not the 18 ps of the cell alone.
set trim_buffer  BUFx4_ASAP7_75t_L
set trim_step    40
set trim_reach  200

proc sta_pin_name {iterm} {
  return [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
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
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend found [sta_pin_name $iterm]
    }
  }
  return $found
}

proc insert_trim {iterm count index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trim_buffer]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name   trim_${index}_$step
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Arrival at SS of each partition's registers, in ps, by its root clock
# gate's clock pin: the partition pin's arrival plus the midpoint of the
# view's clock tree paths
proc partition_arrivals {} {
  set found {}
  foreach block $::block_names {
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
    set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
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
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk ss]
      lappend found [list [$gate findITerm CLK] [expr {$arrival * 1e12 + $insertion}]]
    }
  }
  return $found
}

proc trim_latencies {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]
  }

  # Groups: each clock gate, and each leaf buffer of the ungated trees
  set groups {}
  set ::gated_buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::gated_buffers [$inst getName]]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set direct {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend direct [sta_pin_name $iterm]
        }
      }
      if {[llength $direct]} {
        lappend groups [list [$inst findITerm A] $direct]
      }
    }
  }

  set trims {}
  foreach group $groups {
    lassign $group iterm registers
    set values {}
    foreach pin $registers {
      if {[dict exists $latency $pin]} {
        lappend values [dict get $latency $pin]
      }
    }
    if {[llength $values]} {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend trims [list $iterm $mean]
    }
  }
  lappend trims {*}[partition_arrivals]

  # The target is the latest group, up to trim_reach past the registers'
  # mean, so that groups that come late are met rather than left late.
  set mean [expr {[dict get $means ss] * 1e12}]
  set latest $mean
  foreach trim $trims {
    set latest [expr {max($latest, [lindex $trim 1])}]
  }
  set target [expr {min($latest, $mean + $::trim_reach)}]
  utl::info FLW 79 [format "Registers' mean %.0f ps, latest group %.0f ps at SS." $mean $latest]

  set index 0
  set added 0
  foreach trim $trims {
    lassign $trim iterm mean
    set count [expr {int(round(($target - $mean) / $::trim_step))}]
    if {$count > 0} {
      insert_trim $iterm $count [incr index]
      incr added $count
      utl::info FLW 76 [format "Trim %s at %.0f ps: %d buffers" \
        [[$iterm getInst] getName] $mean $count]
    }
  }
  utl::info FLW 75 [format "Trimmed %d clock groups to %.0f ps at SS with %d buffers." $index $target $added]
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
