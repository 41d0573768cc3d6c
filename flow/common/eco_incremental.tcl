# -----------------------------------------------------------------------------
# eco_incremental.tcl : hold and setup repair on the routed top
# -----------------------------------------------------------------------------
# The routed nets keep their extracted parasitics and the nets that the
# repair makes or changes take placement estimates, so that the resizer never
# calls the global router. In run route-top-1 a repair on global-route
# parasitics stopped in the router (GRT-0013). The incremental global route is
# opened before the repair, so that it guides every net the repair makes, and
# only the repair's own cells may move in legalization.
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl
source $::env(FLOW_DIR)/common/backend_route.tcl
source $::env(FLOW_DIR)/common/backend_eco.tcl
source $::env(FLOW_DIR)/common/clock_balance.tcl

# In route-top-6 a scan input fed over 86 um from the previous register of
# its chain read 326.4 ps at SS in sign-off, against the kit's 320 ps,
# after this stage had sized for 300 ps, so the top sizes for 270 ps.
set ::eco_slew_limit 270

set ::clock_tree_built 1
open_stage 8_route
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The level sets top_signal_layer, layer_adjustments, hold_margin and
# route_iterations, as for the route stage.
source $hook_dir/route.tcl

set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock $min_clock_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set edge_blockages [block_macro_edges $macro_names]

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -placement
read_parasitics $level_dir/8_route.spef
record_slack 8_eco "routed, extracted"

# -----------------------------------------------------------------------------
# Connections before the repair
# -----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Late clock branches
# -----------------------------------------------------------------------------
# Registers that the routed tree reaches more than late_clock_margin ps after
# the registers' mean at SS are on branches whose wires came out longer than
# their placement estimate (route-top-6: u_dispatch_3.desc_valid, a port
# register, 56.6 ps after the mean, behind nine BUFx3 and BUFx6f wire
# buffers with up to 55 ps of slew). Each buffer on such a register's clock
# path whose load pins see more than late_clock_slew ps of slew steps up one
# size, for up to two rounds. Sizing keeps every net's pins.
set late_clock_margin 35
set late_clock_slew   30

proc size_late_clock_branches {} {
  set resized {}
  for {set round 0} {$round < 2} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means [lindex [dict keys $means] 0]]
    set drivers [dict create]
    dict for {pin corners} $pins {
      set arrival [dict get $corners [lindex [dict keys $corners] 0]]
      if {($arrival - $mean) * 1e12 <= $::late_clock_margin} {
        continue
      }
      # Up the clock path, driver by driver
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        dict set drivers [$driver getName] $net
        set iterm [$driver findITerm A]
      }
    }
    set count 0
    dict for {name net} $drivers {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
      }
      if {$worst <= $::late_clock_slew} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend resized $name
        incr count
      }
    }
    utl::info FLW 85 "Late clock branches, round $round: $count buffers stepped up."
    if {!$count} {
      break
    }
  }
  return $resized
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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

# Buffers and gates from a clock input up to the port, nearest first
proc clock_drivers {iterm} {
  set drivers {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $drivers
}

# -----------------------------------------------------------------------------
# Late trimmed groups
# -----------------------------------------------------------------------------
# The tree stage trims groups that come early on placement parasitics, and
# once routed some of them come late. In route-top-10 the APB holding
# registers, behind two trim buffers and a clock gate, came 55.2 ps after
# the registers' mean at SS against the 50 ps port skew limit. The trim
# buffer nearest each register more than late_clock_margin ps after the
# mean is taken out where every register below it then stays within
# late_clock_margin of the mean, at trim_delay ps a buffer (route-top-10).
set trim_delay 25

proc untrim_late_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means [lindex [dict keys $means] 0]]
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [expr {([dict get $corners [lindex [dict keys $corners] 0]] - $mean) * 1e12}]
  }
  set trims [dict create]
  dict for {name offset} $latency {
    if {$offset <= $::late_clock_margin} {
      continue
    }
    foreach driver [clock_drivers [sta::sta_to_db_pin [get_pins $name]]] {
      if {[regexp {^trim_} [$driver getName]]} {
        dict set trims [$driver getName] $driver
        break
      }
    }
  }
  set removed 0
  dict for {name trim} $trims {
    # Every register below the trim buffer
    set earliest 1e9
    set nets [list [[$trim findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set full "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $latency $full]} {
          set earliest [expr {min($earliest, [dict get $latency $full])}]
        } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$earliest - $::trim_delay < -$::late_clock_margin} {
      continue
    }
    set input  [[$trim findITerm A] getNet]
    set output [[$trim findITerm Y] getNet]
    foreach iterm [net_loads $output] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 99 "Late trimmed groups: $removed of [dict size $trims] trim buffers removed."
}

# -----------------------------------------------------------------------------
# Port references
# -----------------------------------------------------------------------------
# The SDC takes each port's reference register from at_mean_arrival, which
# with the slow and fast corners loaded names the register nearest the mean
# at both. Sign-off reads one corner a session and names the register
# nearest that corner's mean. On route-top-15's final layout the two came
# 27.5 ps apart at SS: this flow read scan_in[32] at -6.4 ps of setup and
# sign-off at -34.0 ps, and hold at FF 14 ps worse than sign-off. With the
# port delays set again on the register nearest the slow corner's mean, the
# same layout read sign-off's setup slack on that path to 0.1 ps and hold at
# FF 2.6 ps short of sign-off's, on the safe side. The delays are read back
# from the constraints as loaded and set again without -add_delay, which
# replaces each port's delay for its clock.
proc slow_corner_reference {clock} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    utl::error FLW 108 "The sign-off SDC helper has no ::clock_arrival::measure."
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means ss]} {
    utl::error FLW 109 "No mean clock arrival of $clock at ss."
  }
  set mean [dict get $means ss]
  set best ""
  set best_off 1e9
  dict for {pin corners} $pins {
    set off [expr {abs([dict get $corners ss] - $mean)}]
    if {$off < $best_off} {
      set best [get_full_name $pin]
      set best_off $off
    }
  }
  return $best
}

proc align_port_references {} {
  set file $::level_dir/reports/port_delays.sdc
  write_sdc -no_timestamp $file
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set references [dict create]
  set count 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> kind clock old]} {
      continue
    }
    if {![dict exists $references $clock]} {
      dict set references $clock [slow_corner_reference $clock]
    }
    set new [dict get $references $clock]
    set line [string map [list " -add_delay" "" "\{$old\}" "\{$new\}"] $line]
    eval $line
    incr count
  }
  if {!$count} {
    utl::error FLW 110 "No port delay with a reference register in $file."
  }
  dict for {clock pin} $references {
    utl::info FLW 111 "Port delays of $clock set again on $pin, the register nearest the mean at ss."
  }
}

# -----------------------------------------------------------------------------
# Port paths
# -----------------------------------------------------------------------------
# An input port's budget runs from the registers' mean clock arrival, so a
# port register that the routed tree reaches early loses setup, and hold
# cells that the tree stage put in on placement estimates stay in. In
# route-top-7 fill_data[218] crossed three hold cells and missed setup by
# 17.0 ps at SS with 64.0 ps of hold slack at FF, and fill_valid missed the
# fill buffer's level registers by 23.1 ps with 26.7 ps of hold slack.
# On each path from an input port with less than port_setup_margin ps of
# setup slack at SS, each hold cell steps one rung down hold_cell_ladder
# where the hold slack through it stays above the hold margin at SS and FF,
# for up to hold_cell_rounds rounds. On route-top-15's final layout one rung
# took about 22 ps off scan_in[32]'s path at SS and 8 ps off its hold at FF
# (HB4 to HB1 on its last hold cell: setup -34.0 to +34.2 ps, hold +48.3 to
# +23.8 ps), where a whole step from HB4 to a buffer had broken the hold
# margin.
#
# A register still short of setup then gets trim buffers in front of its
# clock pin, as many as its miss needs at port_trim_delay(ss) ps each, up to
# port_trim_most, where the setup slack of the paths that it launches and
# the hold slack at its data pins stay above the hold margin after the
# buffers' delay (24 ps at SS and 15 ps at FF a buffer, read from the
# tree's trim buffers of route-top-7). Its scan input's hold is left to the
# hold repair that follows where that input has scan_setup_spare ps of
# setup slack. On route-top-15's final layout fill_valid missed level[5] of
# the fill buffer by 29.9 ps at SS with 601.9 ps of setup slack on the paths
# it launches, 56.0 ps of hold slack at its data pin and 29.0 ps at its
# scan input at FF. The setup margin covers the routes of the nets that
# change: in a trial on route-top-7's routed database every fill_data path
# met setup before the ECO route and missed by up to 10.8 ps after it.
set port_setup_margin 15
set port_trim_buffer  BUFx4_ASAP7_75t_L
array set port_trim_delay {ss 24 ff 15}
set port_trim_most    3
set scan_setup_spare  100
set hold_cell_ladder  {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
set hold_cell_rounds  4
set port_pass_margin  5
set port_pass_hold_floor 3

proc port_setup_misses {} {
  set ends {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner ss \
      -slack_max $::port_setup_margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends $path
  }
  return $ends
}

# The next rung down the ladder, of the same threshold, or ""
proc faster_hold_cell {master} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base suffix]} {
    return ""
  }
  set at [lsearch -exact $::hold_cell_ladder $base]
  if {$at < 0 || $at == [llength $::hold_cell_ladder] - 1} {
    return ""
  }
  return [lindex $::hold_cell_ladder [expr {$at + 1}]]_$suffix
}

proc worst_hold_through {name} {
  set worst 1e9
  foreach corner {ss ff} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# spef: the parasitics to set up again after the swaps; narrower: only
# swaps to a cell no wider, so that no cell needs a new place
proc speed_up_hold_cells {spef {narrower 0}} {
  set total 0
  for {set round 0} {$round < $::hold_cell_rounds} {incr round} {
    set candidates {}
    foreach path [port_setup_misses] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match HB* [get_property [get_property $cell liberty_cell] name]]} {
          lappend candidates [get_full_name $cell]
        }
      }
    }
    set swapped 0
    foreach name [lsort -unique $candidates] {
      set inst   [sta::sta_to_db_inst [get_cells $name]]
      set master [[$inst getMaster] getName]
      set faster [faster_hold_cell $master]
      if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
      }
      if {$narrower && [[[ord::get_db] findMaster $faster] getWidth] > [[$inst getMaster] getWidth]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $faster]
      if {[worst_hold_through $name] < $::hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        incr swapped
      }
    }
    utl::info FLW 88 "Port paths, round $round: $swapped of [llength [lsort -unique $candidates]] hold cells a rung faster."
    incr total $swapped
    if {!$swapped} {
      break
    }
  }

  # The resizer stops on masters swapped behind its back (EST-0104), so the
  # parasitics are set up again as at the start of the stage.
  estimate_parasitics -placement
  read_parasitics $spef
  return $total
}

# The next weaker buffer of the same threshold and no wider, or ""
proc weaker_buffer {master} {
  if {![regexp {^BUFx(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> drive flavor suffix]} {
    return ""
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  for {set step [expr {$drive - 1}]} {$step >= 2} {incr step -1} {
    foreach candidate [list BUFx${step}_$suffix BUFx${step}f_$suffix] {
      set found [[ord::get_db] findMaster $candidate]
      if {$found ne "NULL" && ![dont_use_master $candidate] && [$found getWidth] <= $width} {
        return $candidate
      }
    }
  }
  return ""
}

proc worst_setup_through {name} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay max -corner ss]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Buffers on port paths short of port_pass_margin ps of hold at SS or FF
# step one drive weaker at a time, where the setup slack through them stays
# above port_pass_margin and their output slew within the ECO's slew limit,
# for up to hold_cell_rounds rounds. A buffer that drives a macro pin keeps
# its cell: in route-top-18 the net of place4722, made weaker, came out of
# its second route with an M2 spacing marker at the address pin of each
# store macro, and the patch stage's reroute left both.
# Whether a cell drives a pin of a macro
proc drives_macro {name} {
  foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc slow_down_port_buffers {spef} {
  set total 0
  for {set round 0} {$round < $::hold_cell_rounds} {incr round} {
    set candidates {}
    foreach corner {ss ff} {
      foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
          -slack_max $::port_pass_margin -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
            lappend candidates [get_full_name $cell]
          }
        }
      }
    }
    set swapped 0
    foreach name [lsort -unique $candidates] {
      set inst   [sta::sta_to_db_inst [get_cells $name]]
      set master [[$inst getMaster] getName]
      set weaker [weaker_buffer $master]
      if {$weaker eq "" || [drives_macro $name]} {
        continue
      }
      set hold [worst_hold_through $name]
      $inst swapMaster [[ord::get_db] findMaster $weaker]
      if {[worst_setup_through $name] < $::port_pass_margin
          || [get_property [get_pins $name/Y] slew_max] > $::eco_slew_limit
          || [worst_hold_through $name] <= $hold} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        incr swapped
      }
    }
    utl::info FLW 113 "Port hold, round $round: $swapped of [llength [lsort -unique $candidates]] buffers a drive weaker."
    incr total $swapped
    if {!$swapped} {
      break
    }
  }
  estimate_parasitics -placement
  read_parasitics $spef
  return $total
}

proc worst_slack {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc delay_port_captures {} {
  set misses [dict create]
  foreach path [port_setup_misses] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[regexp {^(SDF|DFF)} [get_property [get_property $cell liberty_cell] name]]} {
      set name [get_full_name $cell]
      set slack [get_property $path slack]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  set kept 0
  set buffers 0
  dict for {name slack} $misses {
    set need [expr {int(ceil(($::port_setup_margin - $slack) / (0.95 * $::port_trim_delay(ss))))}]
    set count [expr {min($need, $::port_trim_most)}]
    # Room for count buffers: launched setup at SS, hold at the data pins
    # at SS and FF, and the scan input's setup where its hold is left to
    # the repair
    set launch [worst_slack [find_timing_paths -from [get_pins $name/CLK] -path_delay max -corner ss]]
    set room $count
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "CLK"} {
        continue
      }
      foreach corner {ss ff} {
        set hold [worst_slack [find_timing_paths -to $pin -path_delay min -corner $corner]]
        set fits [expr {int(floor(($hold - $::hold_margin) / (1.05 * $::port_trim_delay($corner))))}]
        if {$port eq "SI" && [worst_slack [find_timing_paths -to $pin -path_delay max -corner ss]] >= $::scan_setup_spare} {
          continue
        }
        set room [expr {min($room, $fits)}]
      }
    }
    set room [expr {min($room, int(floor(($launch - $::hold_margin) / (1.05 * $::port_trim_delay(ss)))))}]
    if {$room < 1} {
      continue
    }
    set clock [get_pins $name/CLK]
    set inst  [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set step 0} {$step < $room} {incr step} {
      insert_buffer -buffer_cell $::port_trim_buffer -net [get_nets -of_objects $clock] \
        -load_pins $clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_trim_${kept}_$step -net_name port_trim_${kept}_${step}_net
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr buffers
    }
    incr kept
  }
  utl::info FLW 89 "Port paths: $kept of [dict size $misses] registers that miss setup from a port get $buffers trim buffers on their clocks."
}

# -----------------------------------------------------------------------------
# Hold on the leg with setup to spare
# -----------------------------------------------------------------------------
# repair_timing -hold buffers an endpoint's own input, so a miss whose
# endpoint is short of setup through another input stays: in route-top-10
# cmd_data[7] reached the store's address 79 ps short of hold at FF through
# one AO21, whose other input, from cmd_valid, had 76 ps of setup slack.
# For each hold miss, the input pin along its path with the most setup
# slack gets a delay cell beside that pin, the largest of leg_cells that
# keeps leg_margin ps of setup slack there, for up to leg_rounds rounds. A
# pin with less than leg_floor ps of setup slack gets none: on the routed
# top a floor of 30 ps let later cells on the same paths take the store's
# write enable 50 ps past setup once estimated again. The cells are not
# judged again on fresh placement estimates: in route-top-13 those read the
# store's address legs 40 ps past setup and made them buffers, and once
# routed those paths had 96 ps of setup slack while their hold missed by
# 14 to 29 ps.
set leg_cells  {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set leg_margin 5
set leg_floor  60
set leg_rounds 8

# Endpoint and input pins of each hold miss at FF and SS. A path object
# does not outlive the next search, so its pins are read at once.
proc hold_miss_legs {} {
  set legs {}
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
          lappend pins [get_full_name $pin]
        }
      }
      lappend legs $pins
    }
  }
  return $legs
}

proc delay_hold_legs {} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < $::leg_rounds} {incr round} {
    set legs [hold_miss_legs]
    set chosen {}
    foreach pins $legs {
      set best ""
      set best_slack -1e9
      foreach name $pins {
        set slack [get_property [get_pins $name] slack_max]
        if {$slack > $best_slack} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best ne "" && $best_slack >= $::leg_floor && $best ni $chosen} {
        lappend chosen $best
      }
    }
    foreach name $chosen {
      set pin  [get_pins $name]
      set net  [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $::leg_cells 0] -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_leg -net_name hold_leg_net
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      foreach master [lrange $::leg_cells 1 end] {
        if {[get_property [get_pins [get_full_name $cell]/Y] slack_max] >= $::leg_margin} {
          break
        }
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
      }
    }
    utl::info FLW 100 "Hold legs, round $round: [llength $legs] misses, [llength $chosen] delay cells."
    incr total [llength $chosen]
    if {![llength $chosen]} {
      break
    }
  }

  utl::info FLW 104 "Hold legs: $total delay cells."
  return $total
}

# -----------------------------------------------------------------------------
# Register legs off the macros' input nets
# -----------------------------------------------------------------------------
# repair_timing -hold puts one hold cell in front of every load of a net
# that misses hold, so that a register and a macro pin fed from the same
# input share it. In route-top-30 the ECO put HB4 cells on cmd_data[0] and
# cmd_data[4] (124.1 and 112.0 ps at SS) ahead of both a
# u_seq.command_fields register and the store's address logic, whose
# windows of setup at SS and hold at FF then stood at -23 to -32 ps, which
# no later move could widen, since a delay cell adds more at SS than at FF
# (runs/top_backend.rst, section 25.3). So, before the hold repair, on each
# net fed from an input port (directly or through buffers and hold cells)
# whose loads include both register data pins and logic that reaches a
# macro's input within leg_split_depth cells, the register pins get a leg
# of their own through a leg_split_cell placed among them, and the repair
# then serves each leg alone. The leg starts at the port's own net, so that
# the register no longer crosses the hold cells that the earlier stages put
# on the macro's branch, and the repair gives it its own.
set leg_split_cell  BUFx2_ASAP7_75t_L
set leg_split_depth 8
set leg_split_dry   0

proc ls_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc ls_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# 1 where a macro input lies within depth cells after the load iterm. A
# cell found to reach none with depth cells to go is not searched again
# with as many or fewer.
proc ls_reaches_macro {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] in $::macro_names} {
    return 1
  }
  if {$depth <= 0 || [$master isBlock] || [ls_is_register $inst]} {
    return 0
  }
  set name [$inst getName]
  if {[dict exists $::ls_none $name] && [dict get $::ls_none $name] >= $depth} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [ls_reaches_macro $load [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  dict set ::ls_none $name $depth
  return 0
}

proc split_register_legs {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  # Nets fed from input ports through buffers and hold cells, each with the
  # port's own net
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend queue [list $net $net]
  }
  set split 0
  set seen [dict create]
  set ::ls_none [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net root
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    set reaches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[ls_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $iterm
        }
        continue
      }
      if {[ls_is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $root]
        }
      }
      if {!$reaches && [ls_reaches_macro $iterm $::leg_split_depth]} {
        set reaches 1
      }
    }
    if {!$reaches || ![llength $registers]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    utl::info FLW 190 [format "Register leg: %d register pins of %s (%s) on a leg of their own from %s." \
      [llength $registers] [$net getName] [join [lmap iterm $registers {[$iterm getInst] getName}] {, }] \
      [$root getName]]
    incr split
    if {$::leg_split_dry} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::leg_split_cell] register_leg_$split]
    set leg    [odb::dbNet_create $block register_leg_net_$split]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $leg
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leg
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 191 "Register legs: $split nets split."
  return $split
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup is repaired by sizing and threshold swaps alone. Its rebuffering
# found no buffered tree for the fill bus drivers (RSZ-0075) and then
# crashed (signal 11) on the routed top.
# The clock changes come first, so that the port steps and the repair see
# the final tree. Slew is repaired last, by sizing, since swapped masters
# stop the hold repair (EST-0104) in the partition's ECO.
global_route -start_incremental
balance_clock_groups
estimate_parasitics -placement
read_parasitics $level_dir/8_route.spef
size_late_clock_branches
estimate_parasitics -placement
read_parasitics $level_dir/8_route.spef

# The port budgets run from the registers' mean clock arrival, which
# open_stage took before the routed parasitics and the clock changes were
# in. In route-top-10 that put the reference 35 to 50 ps later than
# sign-off's, so the constraints are read again, and the port delays then
# set on the register nearest the slow corner's mean.
read_flow_constraints
align_port_references

split_register_legs
estimate_parasitics -placement
read_parasitics $level_dir/8_route.spef

speed_up_hold_cells $level_dir/8_route.spef
delay_port_captures
repair_timing -setup -repair_tns 100 -setup_margin 0 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
size_slew_drivers

# The slew sizing makes hold cells buffers. In a trial of the port steps on
# route-top-7's routed database, cmd_data[8] then missed hold at the command
# register by 18.9 ps at SS. The parasitics are set up again, since the
# resizer stops on swapped masters (EST-0104), and hold is repaired once more.
estimate_parasitics -placement
read_parasitics $level_dir/8_route.spef
repair_timing -hold -hold_margin $hold_margin
delay_hold_legs

# Cells that the repair neither made nor resized stay where they are, so
# that their nets keep their wires. Where a resized cell finds no room among
# them (two upsized line_data registers of the fill buffer in the first
# trial), the cells within reach of the changed ones are freed, and then all.
set moved {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moved $inst
  }
}

# Locked cells whose origin lies within free_reach um of a cell that
# legalization could not place
set free_reach 3.0
proc cells_near {names locked} {
  set reach [expr {round($::free_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set centres {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      lappend centres [$inst getLocation]
    }
  }
  set found {}
  foreach inst $locked {
    lassign [$inst getLocation] x y
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($x - $cx) <= $reach && abs($y - $cy) <= $reach} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The cells that legalization could not place, from its DPL-0035 lines
proc legalize {} {
  set failed {}
  set ::legalize_log ""
  if {[catch {tee -variable ::legalize_log {detailed_placement}}]} {
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $::legalize_log] {
      lappend failed $name
    }
    if {![llength $failed]} {
      set failed {*}
    }
  }
  return $failed
}

set_placement_padding -global -left 1 -right 1
set failed [legalize]
if {[llength $failed]} {
  set freed [expr {$failed eq "*" ? $locked : [cells_near $failed $locked]}]
  utl::warn FLW 94 "Legalization left [llength $failed] cells unplaced; [llength $freed] locked cells near them are freed."
  foreach inst $freed {
    $inst setPlacementStatus PLACED
  }
  if {[llength [legalize]]} {
    utl::warn FLW 95 "Legalization failed again; every cell is freed."
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding serves legalization only. In route-top-9 the stage ended on
# DPL-0033 at the padding of u_dispatch_2.u_root_gate.u_icg, which a second
# legalization did not move, so the padding is taken off before the check
# that ends the stage, which then holds cells to rows, sites and overlaps.
set_placement_padding -global -left 0 -right 0
global_connect

set changed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
utl::info FLW 92 "The repair changed [llength $changed] nets."
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------
set drc_report $level_dir/reports/eco_drc.rpt
route_details $drc_report
remove_blockages $edge_blockages

set antennas [check_antennas -report_file $level_dir/reports/antenna_eco.rpt]
save_stage 8_eco

# -----------------------------------------------------------------------------
# Extracted timing and checks
# -----------------------------------------------------------------------------
extract_to $level_dir/8_eco.spef
read_parasitics $level_dir/8_eco.spef
record_slack 8_eco "repaired, extracted"

# -----------------------------------------------------------------------------
# Port paths once more, on extracted parasitics
# -----------------------------------------------------------------------------
# The repair above reads the nets that it makes or changes on placement
# estimates, and a routed net whose pins change keeps only part of its
# extracted parasitics. In route-top-16 the hold legs put two HB4 cells on
# scan_in[32]'s path to u_dispatch_3.desc_valid, where this stage had read a
# hold miss of 59.6 ps with setup to spare, and once extracted the path
# read -34.8 ps of setup at SS and +46.7 ps of hold at FF. So the hold cells
# on port paths still short of setup step down the ladder once more, judged
# on the extracted parasitics, each to a cell no wider so that no cell
# moves, and the nets at their pins are routed again.
read_flow_constraints
align_port_references
read_parasitics $level_dir/8_eco.spef
set before [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
set swapped [speed_up_hold_cells $level_dir/8_eco.spef 1]

# On the extracted parasitics the view is sign-off's, so the store's address
# and enable paths from the command port, whose windows of setup and hold
# are 14 to 52 ps wide, are centred within them. In route-top-17 these paths
# met sign-off by +0.1 ps of setup (cmd_data[3] to u_store.u_ram_1's
# address) and +1.2 ps of hold (cmd_data[8] to u_store.u_ram_0's chip
# enable), and the flat timing of the block, whose mean clock arrival takes
# in the partitions' registers, read them 1.6 ps worse in setup and 2.3 ps
# worse in hold. Paths with less than port_pass_margin ps of setup take a
# further rung where their hold keeps port_pass_hold_floor ps, and paths
# with less than port_pass_margin ps of hold have their buffers made weaker.
# The floor is lower than the margin since this session, with both corners
# loaded, reads hold at FF about 2.6 ps below sign-off (section 16 of
# runs/top_backend.rst): on route-top-17, HB3 in place of the HB4 at
# cmd_data[3] read +21.3 ps of setup and +6.1 ps of hold at the store's
# address in one-corner sessions.
set margins [list $port_setup_margin $hold_margin]
set port_setup_margin $port_pass_margin
set hold_margin $port_pass_hold_floor
incr swapped [speed_up_hold_cells $level_dir/8_eco.spef 1]
incr swapped [slow_down_port_buffers $level_dir/8_eco.spef]
lassign $margins port_setup_margin hold_margin
set changed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [dict get $before [$net getName]] ne [net_pins $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
utl::info FLW 112 "Port paths on extracted parasitics: $swapped cells swapped, [llength $changed] nets routed again."
if {[llength $changed]} {
  set edge_blockages [block_macro_edges $macro_names]
  route_details $drc_report
  remove_blockages $edge_blockages
  set antennas [check_antennas -report_file $level_dir/reports/antenna_eco.rpt]
  save_stage 8_eco
  extract_to $level_dir/8_eco.spef
  read_parasitics $level_dir/8_eco.spef
  record_slack 8_eco "port paths, extracted"
}

read_mode_constraints
align_port_references
read_parasitics $level_dir/8_eco.spef
report_stage 8_eco

set markers [route_markers $drc_report]
if {[llength $markers]} {
  utl::warn FLW 93 "The ECO route left [join $markers {, }]"
}

fail_on_faults [concat \
  [expr {[file exists $drc_report] ? {} : [list "no router report $drc_report"]}] \
  [unrouted_nets] \
  [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
  [illegal_placement] \
  [unconnected_supplies]]
