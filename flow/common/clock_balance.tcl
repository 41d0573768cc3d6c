# -----------------------------------------------------------------------------
# clock_balance.tcl : the tree's groups balanced on the routed parasitics
# -----------------------------------------------------------------------------
# The tree stage trims each group of clock sinks to one latency on placement
# estimates, and once routed the groups spread round the registers' mean:
# in route-top-27's routed and extracted tree from 63 ps before it to 65 ps
# after it at SS (the APB and fill buffer gates early, dispatch 1 and 2
# late), since single clock nets route with 0.85 to 1.73 times their
# estimated wire capacitance (runs/top_backend.rst, sections 24.3 and 24.7).
# A scale on the estimate moved the mean but not the branches (route-top-29).
#
# So the ECO, which reads the routed tree's extracted parasitics, balances
# the same groups again before it repairs: each group takes trim buffers
# (BUFx4) in front of its input when it comes early, or gives back trims
# that the tree stage put there when it comes late. A trim adds about
# balance_step_ss ps at SS and balance_step_ff ps at FF (route-top-25 and
# route-top-27), while a group's error at the two corners differs, so the
# count chosen is the one that makes the larger of the two errors least.
# The target at each corner is the registers' mean that the moves leave,
# found by repeating the choice until it stands.
#
# A group is, as in the tree stage, a clock gate with the registers below
# it, a buffer that drives registers alone, a macro's clock buffer, or a
# partition's root gate with the partition's registers (its pin's arrival
# plus the midpoint of the view's clock tree paths at that corner). Lone
# registers on a buffer (the gate enable registers beside the partitions)
# and buffers that drive registers and other cells are left to the repair.
#
# A move may not take setup below balance_setup_guard ps at SS: a group is
# made later only as far as the paths that its sinks launch allow, and
# earlier only as far as the paths that they capture allow, each read on
# the routed parasitics before the repair. The repair that follows sizes
# and swaps cells alone. In route-top-30 two trims added to the group of
# u_seq.command_type[0] (early by the routed tree) took its 970 ps path to
# u_seq.cmd_ready to -61.6 ps, which the window stage then met only by two
# clock buffers on u_seq.cmd_ready, 63 ps after the mean against the 50 ps
# port skew limit (runs/top_backend.rst, section 25.3).
set balance_trim      BUFx4_ASAP7_75t_L
set balance_step_ss   24.0
set balance_step_ff   14.0
set balance_margin    6.0
set balance_max_add   6
set balance_min_sinks 2
set balance_dry       0
set balance_setup_guard 10.0

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc cb_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc cb_is_clock_pin {iterm} {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$pin ne "" && [get_property $pin is_clock]}]
}

# The timer's name of a pin: the database escapes the brackets of bus
# registers' names, which the timer's name has bare. Escaped, get_pins found
# only the registers without brackets in their names, so the step in
# route-top-30 read each group's arrival on those alone.
proc cb_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins below a net through buffers and inverters; the
# buffers passed are noted as gated
proc cb_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      dict set ::cb_gated [$inst getName] 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[cb_registers_below $output]
      }
    } elseif {[cb_is_register $inst]} {
      lappend found [cb_pin_name $iterm]
    }
  }
  return $found
}

# Midpoint of a partition view's clock tree paths at a corner, in ps
proc cb_insertion {block corner} {
  set view [open $::env(BUILD_ROOT)/$block/${block}_$corner.lib]
  set text [read $view]
  close $view
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 180 "No $type in the $corner view of $block"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# Groups as {input iterm, kind, name, sink pins, offsets {ss ff}}
proc cb_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set ::cb_gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [cb_registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        lappend groups [list [$inst findITerm CLK] gate [$inst getName] $registers {0 0}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::cb_gated [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set macros {}
    set others 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[cb_is_clock_pin $iterm] && [cb_is_register $sink]} {
        lappend registers [cb_pin_name $iterm]
      } elseif {[cb_is_clock_pin $iterm] && [[$sink getMaster] getName] in $::macro_names} {
        lappend macros [cb_pin_name $iterm]
      } else {
        incr others
      }
    }
    if {[llength $macros]} {
      lappend groups [list [$inst findITerm A] macro [$inst getName] $macros {0 0}]
    } elseif {[llength $registers] && !$others} {
      lappend groups [list [$inst findITerm A] buffer [$inst getName] $registers {0 0}]
    }
  }
  foreach master $::env(BLOCKS) {
    set offsets [list [cb_insertion $master ss] [cb_insertion $master ff]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set gate [cb_driver [[$inst findITerm clk] getNet]]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 181 "The clock of [$inst getName] comes from no clock gate"
      }
      lappend groups [list [$gate findITerm CLK] partition [$inst getName] [list "[$inst getName]/clk"] $offsets]
    }
  }
  return $groups
}

# Rising clk arrival of a pin at ss and ff, in ps; empty where none
proc cb_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk ss] || ![dict exists $arrival clk ff]} {
    return ""
  }
  return [list [expr {[dict get $arrival clk ss] * 1e12}] [expr {[dict get $arrival clk ff] * 1e12}]]
}

# Mean arrival {ss ff} of a group, and the count of its sinks read
proc cb_group_arrival {kind sinks offsets} {
  set ss {}
  set ff {}
  foreach name $sinks {
    set arrival [cb_arrival $name]
    if {$arrival ne ""} {
      lappend ss [expr {[lindex $arrival 0] + [lindex $offsets 0]}]
      lappend ff [expr {[lindex $arrival 1] + [lindex $offsets 1]}]
    }
  }
  if {![llength $ss]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] \
               [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}] [llength $ss]]
}

# Trim buffers in front of a pin, nearest first: one-load buffers named
# trim_* (tree stage) or balance_* (this step)
proc cb_trims {iterm} {
  set trims {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [cb_driver $net]
    if {$driver eq "" || ![regexp {^(trim|balance)_} [$driver getName]]} {
      break
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend trims $driver
    set net [[$driver findITerm A] getNet]
  }
  return $trims
}

# The count of trims to add (above 0) or take off (below 0) for errors
# {ss ff} in ps, between -removable and addable
proc cb_choice {ess eff removable addable} {
  set best 0
  set best_cost [expr {max(abs($ess), abs($eff))}]
  set keep_cost $best_cost
  for {set count [expr {-$removable}]} {$count <= $addable} {incr count} {
    set cost [expr {max(abs($ess + $count * $::balance_step_ss), abs($eff + $count * $::balance_step_ff))}]
    if {$cost < $best_cost - 1e-9 || ($cost == $best_cost && abs($count) < abs($best))} {
      set best $count
      set best_cost $cost
    }
  }
  if {$keep_cost - $best_cost < $::balance_margin} {
    return 0
  }
  return $best
}

# Worst setup slack at SS in ps of the paths from (launch) or to (capture)
# a group's sinks; 1e9 where none
proc cb_setup {sinks side} {
  set pins [get_pins -quiet $sinks]
  if {![llength $pins]} {
    return 1e9
  }
  if {$side eq "launch"} {
    set paths [find_timing_paths -from $pins -path_delay max -corner ss -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_cells -of_objects $pins] -path_delay max -corner ss -group_path_count 1]
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Trims a group may take on (later) and give back (earlier) within the
# setup guard
proc cb_limits {sinks removable} {
  set launch  [cb_setup $sinks launch]
  set capture [cb_setup $sinks capture]
  set addable [expr {$launch >= 1e8 ? $::balance_max_add :
    max(0, min($::balance_max_add, int(floor(($launch - $::balance_setup_guard) / $::balance_step_ss))))}]
  set giveable [expr {$capture >= 1e8 ? $removable :
    max(0, min($removable, int(floor(($capture - $::balance_setup_guard) / $::balance_step_ss))))}]
  return [list $addable $giveable $launch $capture]
}

proc balance_clock_groups {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign [::clock_arrival::measure clk] name pins means
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set mean_ff [expr {[dict get $means ff] * 1e12}]
  set total   [dict size $pins]

  set rows {}
  foreach group [cb_groups] {
    lassign $group iterm kind gname sinks offsets
    if {$kind ne "partition" && $kind ne "macro" && [llength $sinks] < $::balance_min_sinks} {
      continue
    }
    set arrival [cb_group_arrival $kind $sinks $offsets]
    if {$arrival eq ""} {
      utl::warn FLW 182 "No clk arrival at the $kind group $gname"
      continue
    }
    lassign $arrival ss ff count
    set weight [expr {$kind in {gate buffer} ? $count : 0}]
    lassign [cb_limits $sinks [llength [cb_trims $iterm]]] addable removable launch capture
    lappend rows [list $iterm $kind $gname $ss $ff $weight $removable $addable $launch $capture]
  }

  # The target is the registers' mean once the moves are in
  set target_ss $mean_ss
  set target_ff $mean_ff
  for {set turn 0} {$turn < 8} {incr turn} {
    set shift_ss 0.0
    set shift_ff 0.0
    foreach row $rows {
      lassign $row iterm kind gname ss ff weight removable addable
      set count [cb_choice [expr {$ss - $target_ss}] [expr {$ff - $target_ff}] $removable $addable]
      set shift_ss [expr {$shift_ss + $weight * $count * $::balance_step_ss}]
      set shift_ff [expr {$shift_ff + $weight * $count * $::balance_step_ff}]
    }
    set target_ss [expr {$mean_ss + $shift_ss / $total}]
    set target_ff [expr {$mean_ff + $shift_ff / $total}]
  }
  utl::info FLW 183 [format "Clock balance: %d groups, registers' mean %.1f ps at SS and %.1f ps at FF, target %.1f and %.1f ps." \
    [llength $rows] $mean_ss $mean_ff $target_ss $target_ff]

  set added 0
  set removed 0
  set index 0
  set before_worst 0.0
  set after_worst 0.0
  set guarded 0
  foreach row $rows {
    lassign $row iterm kind gname ss ff weight removable addable launch capture
    set ess [expr {$ss - $target_ss}]
    set eff [expr {$ff - $target_ff}]
    set count [cb_choice $ess $eff $removable $addable]
    set free [cb_choice $ess $eff [llength [cb_trims $iterm]] $::balance_max_add]
    if {$free != $count} {
      incr guarded
      utl::info FLW 187 [format "Clock balance: %s %s at %+.1f ps (SS) and %+.1f ps (FF) held to %+d trims of %+d by setup (%+.1f ps launched, %+.1f ps captured)." \
        $kind $gname $ess $eff $count $free $launch $capture]
    }
    set before_worst [expr {max($before_worst, abs($ess), abs($eff))}]
    set after_worst [expr {max($after_worst, abs($ess + $count * $::balance_step_ss), abs($eff + $count * $::balance_step_ff))}]
    if {$count == 0 || $::balance_dry} {
      if {$count != 0} {
        utl::info FLW 186 [format "Clock balance (not applied): %s %s at %+.1f ps (SS) and %+.1f ps (FF), %+d trims (%d there)." \
          $kind $gname $ess $eff $count $removable]
      }
      continue
    }
    utl::info FLW 184 [format "Clock balance: %s %s at %+.1f ps (SS) and %+.1f ps (FF) from the target, %+d trims (%d there)." \
      $kind $gname $ess $eff $count $removable]
    if {$count > 0} {
      incr index
      lassign [[$iterm getInst] getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [$db findMaster $::balance_trim] balance_${index}_$step]
        set net    [odb::dbNet_create $block balance_${index}_${step}_net]
        $net setSigType CLOCK
        set source [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        [$buffer findITerm A] connect $source
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
    } else {
      foreach trim [lrange [cb_trims $iterm] 0 [expr {-$count - 1}]] {
        set input  [[$trim findITerm A] getNet]
        set output [[$trim findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  utl::info FLW 185 [format "Clock balance: %d trims added, %d taken off, %d groups held by setup; worst group error %.1f ps before, %.1f ps expected after." \
    $added $removed $guarded $before_worst $after_worst]
  return [list $added $removed]
}
