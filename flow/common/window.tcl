# -----------------------------------------------------------------------------
# window.tcl : macro pins fed from input ports, centred in their windows
# -----------------------------------------------------------------------------
# A macro input that an input port feeds has a window: its setup at the slow
# corner and its hold at the fast one, each against the registers' mean clock
# arrival, which the port budgets follow. The kit's SRAM models ask 50 ps of
# setup and 50 ps of hold at every corner, so the store's address pins, fed
# from the command port, have windows only 14 to 52 ps wide (route-top-17).
# The ECO's passes judge each cell alone and keep a hold cell that serves
# two macro pins where one of them lacks setup. In route-top-22 sign-off read
# -62.3 ps of setup at cmd_data[0] to u_store.u_ram_0's address, behind an
# HB4 hold cell that also served u_store.u_ram_1, where hold missed by 0.3
# ps, and u_store.u_ram_1's address pins missed hold at FF by up to 6.9 ps
# with 31 to 39 ps of setup to spare (runs/top_backend.rst, section 22).
#
# This stage takes the routed and extracted ECO database and moves, one at
# a time, whatever most improves the worst window of those pins:
#   - a macro whose worst pin lacks hold loses one trim buffer on its clock,
#     which moves the clock about 24 ps at SS and 15 ps at FF, a lower ratio
#     than a hold cell's (about 2.5), so the hold gained costs little setup;
#   - on the worst setup path of a pin that lacks setup: a hold cell that
#     drives only that path steps a rung down the ladder; a hold cell that
#     also drives other loads gives the path's load its own leg from the
#     hold cell's input, through a cell of the ladder; any other cell on the
#     path takes the next drive strength.
# A move is judged by the worst window over all these pins, each as
# min(setup - window_setup_goal, window_hold_weight * (hold -
# window_hold_goal)), and by the setup and hold of every other path through
# the cells that it touches, which may not fall below their goal or their
# slack before the move. The stage stops when no move improves the worst
# window. The new and resized cells are legalized with all others locked,
# and only the nets whose pins changed are routed again.
#
# One-corner what-ifs on route-top-22's sign-off layout and parasitics gave,
# for one trim off u_store.u_ram_1's clock, a leg with an HB3 for
# u_store.u_ram_0's address bit 0 and four swaps (two hold cells a rung
# faster, a buffer and an AO22 one size up), every store pin from the
# command port within +2.7 to +31.3 ps of setup at SS and +7.1 to +57.1 ps
# of hold at FF (placement estimates for the changed nets).
#
# The session loads both corners, so its port delays run from one reference
# register. The sign-off command reads one corner a session and takes the
# register nearest that corner's mean. The port delays are set on the
# register nearest the slow corner's mean, as in the ECO, and each port
# path's hold at FF is read with the difference between the fast-corner
# latencies of that register and of the one nearest the fast corner's mean
# (route-top-22: the flow read -19.0 ps of hold at FF where sign-off read
# -6.9 ps).
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl
source $::env(FLOW_DIR)/common/backend_route.tcl
source $::env(FLOW_DIR)/common/backend_eco.tcl

# The stage reads WINDOW_FROM (8_eco) and writes WINDOW_TO (8_window). A
# second pass reads the first pass's routed and extracted database and
# takes what that route moved: in route-top-26 the first pass met every
# selected pin, and sign-off then read -2.1 ps of hold at SS at a scan
# input (u_dispatch_1.wr_data[368]) that the first pass had not selected
# and its own extracted reading showed. Reports carry the written stage's
# name.
set window_from [expr {[info exists ::env(WINDOW_FROM)] ? $::env(WINDOW_FROM) : "8_eco"}]
set window_to   [expr {[info exists ::env(WINDOW_TO)] ? $::env(WINDOW_TO) : "8_window"}]
set window_tag  [string range $window_to 2 end]
set from_tag    [string range $window_from 2 end]

set ::clock_tree_built 1
open_stage $window_from

# The level sets top_signal_layer, layer_adjustments and route_iterations.
source $hook_dir/route.tcl

set window_setup_goal  5.0
set window_hold_goal   5.0
set window_hold_weight 2.0
set window_rounds      24
# A hold cell on a path short of setup steps down this ladder, the last
# rung from HB1 to a buffer: in route-top-31 the first second pass left
# u_store.u_ram_1's chip enable 12.1 ps short of setup behind three HB1
# cells with 19.2 ps of hold to spare, and the HB1 had no rung below.
set window_ladder      {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set window_leg_cells   {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set window_spef        $level_dir/$window_from.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock $min_clock_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set edge_blockages [block_macro_edges $macro_names]
global_route -congestion_iterations 30 -allow_congestion

read_mode_constraints
estimate_parasitics -placement
read_parasitics $window_spef

# -----------------------------------------------------------------------------
# Port references
# -----------------------------------------------------------------------------
# The register nearest a corner's mean and its latency at every corner
proc nearest_register {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 150 "No mean clock arrival of $clock at $corner."
  }
  set mean [dict get $means $corner]
  set best ""
  set best_off 1e9
  dict for {pin corners} $pins {
    set off [expr {abs([dict get $corners $corner] - $mean)}]
    if {$off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  return [list [get_full_name $best] [dict get $pins $best]]
}

# Port delays set again on the register nearest the slow corner's mean; the
# difference in ps at FF, per clock, between sign-off's reference and it
set port_ff_shift [dict create]
proc align_ports {} {
  set file $::level_dir/reports/${::window_tag}_port_delays.sdc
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
      lassign [nearest_register $clock ss] slow slow_latency
      lassign [nearest_register $clock ff] fast fast_latency
      dict set references $clock $slow
      set shift [expr {([dict get $fast_latency ff] - [dict get $slow_latency ff]) * 1e12}]
      dict set ::port_ff_shift $clock $shift
      utl::info FLW 151 [format "Port delays of %s on %s; the fast corner's reference %s is %+.1f ps from it at FF." \
        $clock $slow $fast $shift]
    }
    set line [string map [list " -add_delay" "" "\{$old\}" "\{[dict get $references $clock]\}"] $line]
    eval $line
    incr count
  }
  if {!$count} {
    utl::error FLW 152 "No port delay with a reference register in $file."
  }
}
align_ports
# The registers' mean clock arrival at SS, per clock, and each clock's port
# skew goal: 5% of its period, the command's limit, less 3 ps
set clock_means [dict create]
set clock_skew_goals [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual] || [catch {::clock_arrival::measure [get_property $clock name]} measured]} {
    continue
  }
  lassign $measured name pins means
  if {[dict exists $means ss]} {
    dict set clock_means $name [dict get $means ss]
    dict set clock_skew_goals $name [expr {0.05 * [get_property $clock period] - 3.0}]
  }
}

# -----------------------------------------------------------------------------
# Window pins and their figures
# -----------------------------------------------------------------------------
# Input pins of macros, partitions left out, with a path from an input port
set partition_masters [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
proc window_pins {} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::partition_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_clock_pin $iterm]} {
        lappend candidates [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {![llength $candidates]} {
    return {}
  }
  # One search from every input port to every candidate pin
  set found {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [get_pins $candidates] \
      -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $found]
}

# The database instance of a name as the timer gives it: the database keeps
# the escapes of bus names, which the timer's names drop.
proc db_inst {name} {
  set cells [get_cells -quiet $name]
  if {![llength $cells]} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cells]
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# The data pins of registers with less than window_select_margin ps of
# setup at SS or hold at SS or FF (hold from a port on sign-off's
# reference; in route-top-24 sign-off read -0.6 ps of setup at the fill
# level's bit 0 and -0.10 ps of hold at a scan input, where this stage had
# read +0.7 ps and 0.0 ps and selected neither), and the data pin of each
# register at a port whose clock arrives further from the registers' mean
# at SS than its clock's skew goal (47 ps for clk, against the command's
# limit of 50 ps). In
# route-top-23 sign-off read -11.4 ps of setup from fill_valid to the fill
# buffer's level[6], level[1] 52.9 ps after the mean and 0.09 ps of hold
# missed at SS on one scan input. For those, a register's clock may take
# one more trim buffer (window_clock_buffer), or lose a trim buffer that
# drives it alone, and a data pin short of hold may take a delay cell of
# the ladder in front of it.
set window_skew_weight 1.0
set window_clock_buffer BUFx4_ASAP7_75t_L
set window_select_margin 2.0
set skew_registers [dict create]

proc is_register {name} {
  set inst [db_inst $name]
  return [expr {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}

# The clock latency of a register at SS, midway between early and late, in
# ps from the mean of all registers at the start of the stage
proc register_clock {register} {
  set vertex [lindex [[get_pins $register/CLK] vertices] 0]
  return [lindex [dict keys [::clock_arrival::at_vertex $vertex rise 1]] 0]
}

proc register_offset {register} {
  set vertex [lindex [[get_pins $register/CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set clock [lindex [dict keys $times] 0]
  if {$clock eq "" || ![dict exists $::clock_means $clock]} {
    return 0.0
  }
  return [expr {([dict get $times $clock ss] - [dict get $::clock_means $clock]) * 1e12}]
}

proc skew_goal {register} {
  set clock [register_clock $register]
  return [expr {[dict exists $::clock_skew_goals $clock] ? [dict get $::clock_skew_goals $clock] : 1e9}]
}

proc register_pins {} {
  set found {}
  # Setup and hold misses at register data pins
  foreach side {max min} corners {{ss} {ss ff}} {
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $::window_select_margin \
          -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[is_register [pin_instance $pin]]} {
          lappend found $pin
        }
      }
    }
  }
  set missing {}
  foreach pin [lsort -unique $found] {
    lassign [pin_window $pin] setup hold
    if {$setup < $::window_select_margin || $hold < $::window_select_margin} {
      lappend missing $pin
    }
  }
  # Registers at ports: data pins reached from an input, and registers
  # that launch to an output
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] \
      -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [pin_instance [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] \
      -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [pin_instance [get_full_name [get_property $path startpoint]]]
  }
  set registers [lsort -unique $registers]
  set over {}
  foreach register $registers {
    if {![is_register $register]} {
      continue
    }
    set offset [register_offset $register]
    dict set ::skew_registers $register [skew_goal $register]
    if {abs($offset) > [dict get $::skew_registers $register]} {
      utl::info FLW 163 [format "Port register %s at %+.1f ps from the mean at SS." $register $offset]
      lappend over $register/D
    }
  }
  utl::info FLW 164 "[llength $registers] registers at ports; [llength $missing] register pins miss setup or hold, [llength $over] registers lie over the skew goal."
  return [lsort -unique [concat $missing $over]]
}

# A clock input: of clock use in the LEF, or a register clock in Liberty
proc is_clock_pin {iterm} {
  if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 1
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin is_register_clock]
}

proc worst_of {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup at SS and hold (the worse of SS, and of FF on sign-off's reference)
# in ps
# The worst paths to each pin at FF are read up to window_hold_paths
# unique paths, so that a register's path stays in view below a port's.
set window_hold_paths 8
proc pin_window {name} {
  set pin   [get_pins $name]
  set setup [worst_of [find_timing_paths -to $pin -path_delay max -corner ss]]
  set hold  [worst_of [find_timing_paths -to $pin -path_delay min -corner ss]]
  foreach path [find_timing_paths -to $pin -path_delay min -corner ff \
      -endpoint_path_count $::window_hold_paths -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {[get_property [get_property $path startpoint] is_port]} {
      set clock [get_property [get_property $path endpoint_clock] name]
      if {[dict exists $::port_ff_shift $clock]} {
        set slack [expr {$slack + [dict get $::port_ff_shift $clock]}]
      }
    }
    set hold [expr {min($hold, $slack)}]
  }
  return [list $setup $hold]
}

proc pin_score {window} {
  lassign $window setup hold
  return [expr {min($setup - $::window_setup_goal, $::window_hold_weight * ($hold - $::window_hold_goal))}]
}

# The score of a window pin, with the port skew term where its register is
# one of those listed in skew_registers
proc score_of {name} {
  set score [pin_score [pin_window $name]]
  set register [pin_instance $name]
  if {[dict exists $::skew_registers $register]} {
    set score [expr {min($score, $::window_skew_weight * ([dict get $::skew_registers $register] - abs([register_offset $register])))}]
  }
  return $score
}

proc pin_instance {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The worst pin and the worst score over the window pins that are not stuck.
# A pin is stuck once no move improves it; the search then goes on to the
# next, and no later move may take a stuck pin more than 0.5 ps further.
set stuck [dict create]
proc worst_window {} {
  set worst 1e9
  set worst_pin ""
  foreach name $::window_names {
    if {[dict exists $::stuck $name]} {
      continue
    }
    set score [score_of $name]
    if {$score < $worst} {
      set worst $score
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin]
}

proc stuck_scores {} {
  set scores {}
  dict for {name score} $::stuck {
    lappend scores [score_of $name]
  }
  return $scores
}

proc stuck_hold {before after} {
  foreach old $before new $after {
    if {$new < $old - 0.5} {
      return 0
    }
  }
  return 1
}

proc report_windows {title} {
  set file $::level_dir/reports/$::window_tag.txt
  set out [open $file a]
  puts $out "$title"
  puts $out [format "  %-52s %9s %9s %11s" Pin "setup ss" "hold" "skew at ss"]
  foreach name $::window_names {
    lassign [pin_window $name] setup hold
    set owner [pin_instance $name]
    set skew [expr {[dict exists $::skew_registers $owner] ? [format %+.1f [register_offset $owner]] : "-"}]
    puts $out [format "  %-52s %9.1f %9.1f %11s" $name $setup $hold $skew]
  }
  close $out
}

# -----------------------------------------------------------------------------
# Side slack of the cells that a move touches
# -----------------------------------------------------------------------------
# Worst setup at SS and hold at SS and FF through each output of the cells,
# over paths that end elsewhere than at a window pin, whose windows the
# score judges: up to window_side_paths endpoints a search.
set window_side_paths 50
proc worst_elsewhere {paths} {
  foreach path $paths {
    if {![dict exists $::window_set [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc side_slacks {names} {
  set figures {}
  foreach name $names {
    if {[is_register $name]} {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          continue
        }
        lappend figures [worst_elsewhere [find_timing_paths -to $pin -path_delay max -corner ss]]
        foreach corner {ss ff} {
          lappend figures [worst_elsewhere [find_timing_paths -to $pin -path_delay min -corner $corner]]
        }
      }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend figures [worst_elsewhere [find_timing_paths -through $pin -path_delay max -corner ss \
        -group_path_count $::window_side_paths -endpoint_path_count 1]]
      foreach corner {ss ff} {
        lappend figures [worst_elsewhere [find_timing_paths -through $pin -path_delay min -corner $corner \
          -group_path_count $::window_side_paths -endpoint_path_count 1]]
      }
    }
  }
  return $figures
}

# Each side figure at its goal or no worse than before. The port-reference
# shift is left out here, which reads FF hold on the safe side when the
# shift is positive.
proc sides_hold {before after} {
  foreach old $before new $after {
    if {$new < min($old, $::window_setup_goal) - 0.05} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# Each move is a list: kind, then its arguments. apply_move returns the
# cells whose side slack is judged; undo_move puts the netlist back.
proc master_of {name} {
  return [[[db_inst $name] getMaster] getName]
}

proc swap_master {name master} {
  [db_inst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc net_of {name term} {
  return [[[db_inst $name] findITerm $term] getNet]
}

# The iterm of an instance pin given as inst/term
proc iterm_of {pin} {
  set at [string last / $pin]
  return [[db_inst [string range $pin 0 [expr {$at - 1}]]] findITerm [string range $pin [expr {$at + 1}] end]]
}

set leg_count 0
proc apply_move {move} {
  lassign $move kind a b c
  switch $kind {
    swap {
      # a: cell, b: new master
      dict set ::undo_state $a [master_of $a]
      swap_master $a $b
      return [list $a]
    }
    trim {
      # a: trim buffer, b: its macro; the buffer's loads move to its input net
      set in  [net_of $a A]
      set out [net_of $a Y]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne [db_inst $a]} {
          lappend loads $iterm
        }
      }
      dict set ::undo_state $a $loads
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
      }
      return [list]
    }
    leg {
      # a: hold cell, b: load pin (inst/term) on its output, c: leg master
      return [insert_cell [net_of $a A] $b $c]
    }
    delay {
      # a: load pin (inst/term), b: master put in front of it
      return [insert_cell [[iterm_of $a] getNet] $a $b]
    }
    clockdelay {
      # a: register, b: buffer in front of its clock pin, c: hold cell in
      # front of its scan input, which the later clock would leave short
      set cells [insert_cell [[iterm_of $a/CLK] getNet] $a/CLK $b]
      lappend cells {*}[insert_cell [[iterm_of $a/SI] getNet] $a/SI $c]
      return $cells
    }
  }
}

# A new cell of master driving the load pin, fed from net source
proc insert_cell {source pin master} {
  set load [iterm_of $pin]
  set old  [$load getNet]
  lassign [[$load getInst] getLocation] x y
  # A macro's pin may lie far from its origin: the cell goes beside the pin.
  if {[[[$load getInst] getMaster] isBlock]} {
    lassign [$load getAvgXY] ok x y
  }
  set name ${::window_tag}_cell_$::leg_count
  set net  [odb::dbNet_create $::block ${name}_net]
  if {[$old getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - round(1.0 * $::dbu)}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  $load disconnect
  $load connect $net
  [$inst findITerm Y] connect $net
  incr ::leg_count
  dict set ::undo_state $name [list $load $old $net]
  return [list $name]
}

# The cells whose side slack a move may change, each there before it
proc move_cells {move} {
  lassign $move kind a b c
  switch $kind {
    swap { return [list $a] }
    trim  { return [list $b] }
    clockdelay { return [list $a] }
    leg   { return [list $a [pin_instance $b]] }
    delay {
      # In front of a macro pin, the cell whose net it joins is judged in
      # the macro's place, whose outputs the cell does not reach.
      set owner [pin_instance $a]
      if {![is_register $owner] && ![string match */CLK $a]} {
        foreach iterm [[[iterm_of $a] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set name [[$iterm getInst] getName]
            set cells [get_cells -quiet $name]
            if {![llength $cells]} {
              set cells [get_cells -quiet [string map {\\ ""} $name]]
            }
            return [expr {[llength $cells] ? [list [get_full_name $cells]] : [list]}]
          }
        }
        return [list]
      }
      return [list $owner]
    }
  }
}

proc undo_move {move} {
  lassign $move kind a b c
  switch $kind {
    swap {
      swap_master $a [dict get $::undo_state $a]
    }
    trim {
      set out [net_of $a Y]
      foreach iterm [dict get $::undo_state $a] {
        $iterm disconnect
        $iterm connect $out
      }
    }
    leg - delay {
      undo_last_cell
    }
    clockdelay {
      undo_last_cell
      undo_last_cell
    }
  }
}

# Takes out the last cell that insert_cell put in
proc undo_last_cell {} {
  set name ${::window_tag}_cell_[expr {$::leg_count - 1}]
  lassign [dict get $::undo_state $name] load old net
  $load disconnect
  $load connect $old
  odb::dbInst_destroy [db_inst $name]
  odb::dbNet_destroy $net
  incr ::leg_count -1
}

# A trim buffer to drop from a macro's or a register's clock: the last
# buffer named *trim_* that drives it alone, ahead of its clock pin or of
# the buffers that drive that pin
proc clock_trim_of {macro} {
  set inst [db_inst $macro]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![is_clock_pin $iterm]} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      # The tree stage's trims (trim_*), the ECO's (balance_*, port_trim_*)
      # and this stage's own clock buffers (window_cell_*, window_2_cell_*):
      # in route-top-30 two clock buffers of the first pass left
      # u_seq.cmd_ready 63 ps after the mean, and the second pass had no
      # move to take one off.
      if {[regexp {trim_|^balance_|^window(_[0-9]+)?_cell_} [$driver getName]] && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
        return [$driver getName]
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# A hold cell's rung of the same threshold, one step faster, or ""
proc ladder_step {master step} {
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base suffix]} {
    return ""
  }
  set at [lsearch -exact $::window_ladder $base]
  if {$at < 0} {
    return ""
  }
  set next [expr {$at + $step}]
  if {$next < 0 || $next >= [llength $::window_ladder]} {
    return ""
  }
  return [lindex $::window_ladder $next]_$suffix
}

# The moves for one pin, by the side that limits it
proc moves_for {name} {
  lassign [pin_window $name] setup hold
  set moves {}
  set owner [pin_instance $name]
  set setup_term [expr {$setup - $::window_setup_goal}]
  set hold_term  [expr {$::window_hold_weight * ($hold - $::window_hold_goal)}]
  set skew_term  1e9
  if {[dict exists $::skew_registers $owner]} {
    set offset [register_offset $owner]
    set skew_term [expr {$::window_skew_weight * ([dict get $::skew_registers $owner] - abs($offset))}]
  }
  set trim [clock_trim_of $owner]
  if {$skew_term < min($setup_term, $hold_term)} {
    if {$offset > 0 && $trim ne ""} {
      lappend moves [list trim $trim $owner]
    } elseif {$offset < 0} {
      lappend moves [list delay $owner/CLK $::window_clock_buffer]
      # The same with a hold cell on the scan input. In route-top-27 the
      # clock buffer alone would have brought the APB registers 55 ps
      # before the mean at SS within the skew goal, but left their scan
      # inputs, 17 ps over hold at FF, under the side goal, and was refused.
      if {[[db_inst $owner] findITerm SI] ne "NULL"} {
        set suffix L
        regexp {_ASAP7_75t_(\w+)$} [master_of $owner] -> suffix
        lappend moves [list clockdelay $owner $::window_clock_buffer HB1xp67_ASAP7_75t_$suffix]
      }
    }
    return $moves
  }
  if {$hold_term < $setup_term} {
    if {$trim ne ""} {
      lappend moves [list trim $trim $owner]
    }
    # A delay cell in front of the pin, and a hold cell that drives only
    # the worst FF hold path one rung slower. In route-top-27 the ECO left
    # u_store.u_ram_1's address pins 5 to 21 ps short of hold with 16 to
    # 62 ps of setup, and its clock had one trim buffer to give.
    set suffix L
    regexp {_ASAP7_75t_(\w+)$} [master_of $owner] -> suffix
    foreach base $::window_leg_cells {
      lappend moves [list delay $name ${base}_ASAP7_75t_$suffix]
    }
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner ff] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set full [get_full_name $pin]
      set cell [string range $full 0 [expr {[string last / $full] - 1}]]
      set master [master_of $cell]
      if {[string match HB* $master] && [llength [[net_of $cell Y] getITerms]] == 2} {
        set slower [ladder_step $master 1]
        if {$slower ne ""} {
          lappend moves [list swap $cell $slower]
        }
      }
    }
    return $moves
  }
  if {[is_register $owner]} {
    lappend moves [list delay $owner/CLK $::window_clock_buffer]
  }
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner ss] 0]
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $pin direction] [get_property $pin is_port]]
  }
  for {set at 0} {$at < [llength $points]} {incr at} {
    lassign [lindex $points $at] pin direction is_port
    if {$direction ne "output" || $is_port} {
      continue
    }
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set master [master_of $cell]
    set next [lindex [lindex $points [expr {$at + 1}]] 0]
    if {[string match HB* $master]} {
      set loads [expr {[llength [[net_of $cell Y] getITerms]] - 1}]
      if {$loads == 1} {
        set faster [ladder_step $master -1]
        if {$faster ne ""} {
          lappend moves [list swap $cell $faster]
        }
      } elseif {$next ne ""} {
        regexp {_(ASAP7_75t_\w+)$} $master -> suffix
        foreach base $::window_leg_cells {
          lappend moves [list leg $cell $next ${base}_$suffix]
        }
      }
    } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] == 0} {
      set stronger [stronger_master $master]
      if {$stronger ne ""} {
        lappend moves [list swap $cell $stronger]
      }
    }
  }
  return $moves
}

# -----------------------------------------------------------------------------
# Greedy rounds
# -----------------------------------------------------------------------------
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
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
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

set window_names [concat [window_pins] [register_pins]]
set window_set [dict create]
foreach name $window_names {
  dict set window_set $name 1
}
utl::info FLW 153 "[llength $window_names] window pins: [join $window_names {, }]"
if {![llength $window_names]} {
  utl::warn FLW 154 "No macro pin is fed from an input port; the database passes through."
}
file delete -force $level_dir/reports/$window_tag.txt
report_windows "Windows of the ECO's database (ps)"

# Extracted parasitics again, placement estimates for nets that they lack.
# A net whose pins a move changes loses its extracted parasitics in the
# timer, so every move that changes connections is judged on this after it
# is made, and the parasitics are read again once it is undone.
proc restore_parasitics {} {
  estimate_parasitics -placement
  read_parasitics $::window_spef
}

proc connects {move} {
  return [expr {[lindex $move 0] ne "swap"}]
}

# A candidate ranks above another by the worst window, and within 0.5 ps of
# it by the window of the pin that the round works on.
# The port registers' skew is a limit, not a term to trade: a clock move
# that takes a port register further past its skew goal is refused. In
# route-top-30 the stage scored u_seq.cmd_ready by the worse of its setup
# and skew terms and gave it two clock buffers, since its setup was the
# worse, and sign-off then read it 63.0 ps after the mean against the 50 ps
# limit (runs/top_backend.rst, section 25.4).
proc is_clock_move {move} {
  lassign $move kind a
  return [expr {$kind in {trim clockdelay} || ($kind eq "delay" && [string match */CLK $a])}]
}

proc skew_offsets {} {
  set offsets [dict create]
  dict for {register goal} $::skew_registers {
    dict set offsets $register [expr {abs([register_offset $register])}]
  }
  return $offsets
}

proc skew_holds {before after} {
  dict for {register offset} $after {
    set goal [dict get $::skew_registers $register]
    if {$offset > $goal && $offset > [dict get $before $register] + 0.5} {
      utl::info FLW 166 [format "A clock move would take %s %.1f ps from the mean, past its %.1f ps goal." $register $offset $goal]
      return 0
    }
  }
  return 1
}

proc ranks_above {worst target best_worst best_target} {
  if {$worst > $best_worst + 0.5} {
    return 1
  }
  return [expr {abs($worst - $best_worst) <= 0.5 && $target > $best_target}]
}

global_route -start_incremental
set undo_state [dict create]
set applied {}
set started [clock seconds]
for {set round 0} {$round < $window_rounds && [llength $window_names]} {incr round} {
  lassign [worst_window] score pin
  if {$score >= 0} {
    utl::info FLW 155 [format "Round %d: every window pin within its goals (worst %s, %+.1f ps)." $round $pin $score]
    break
  }
  # A move must keep the worst window and improve it or this pin's by 0.5 ps.
  set best ""
  set best_worst -1e9
  set best_target -1e9
  foreach move [moves_for $pin] {
    set cells [move_cells $move]
    set sides_before [side_slacks $cells]
    set stuck_before [stuck_scores]
    set clock_move [is_clock_move $move]
    if {$clock_move} {
      set skew_before [skew_offsets]
    }
    apply_move $move
    if {[connects $move]} {
      restore_parasitics
    }
    set worst  [lindex [worst_window] 0]
    set target [score_of $pin]
    set ok [expr {[sides_hold $sides_before [side_slacks $cells]] && [stuck_hold $stuck_before [stuck_scores]]}]
    if {$ok && $clock_move && ![skew_holds $skew_before [skew_offsets]]} {
      set ok 0
    }
    set useful [expr {$worst >= $score - 0.05 && ($worst > $score + 0.5 || $target > $score + 0.5)}]
    utl::info FLW 156 [format "Round %d, %s: %s gives %+.1f ps, this pin %+.1f ps%s" $round $pin $move $worst $target \
      [expr {!$ok ? " (side paths worse, refused)" : (!$useful ? " (no gain)" : "")}]]
    if {$ok && $useful && [ranks_above $worst $target $best_worst $best_target]} {
      set best $move
      set best_worst $worst
      set best_target $target
    }
    undo_move $move
    if {[connects $move]} {
      restore_parasitics
    }
  }
  if {$best eq ""} {
    utl::info FLW 157 [format "Round %d: no move improves %s (%+.1f ps); it stays as it is." $round $pin $score]
    dict set stuck $pin $score
    continue
  }
  apply_move $best
  lassign $best kind a
  if {$kind eq "trim"} {
    # The trim buffer, its loads gone, leaves the netlist with its net.
    set out [net_of $a Y]
    odb::dbInst_destroy [db_inst $a]
    odb::dbNet_destroy $out
  }
  lappend applied $best
  restore_parasitics
  utl::info FLW 158 [format "Round %d: %s, worst window %+.1f to %+.1f ps, this pin %+.1f ps (%d s)." \
    $round $best $score $best_worst $best_target [expr {[clock seconds] - $started}]]
}
utl::info FLW 159 "Window moves: [llength $applied]."
report_windows "Windows after the moves, placement estimates for the changed nets (ps)"

# -----------------------------------------------------------------------------
# Legalization and routing of the changed nets
# -----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
  utl::warn FLW 160 "Legalization with the other cells locked failed ($message); every cell is freed."
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
global_connect

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
utl::info FLW 161 "The moves changed [llength $changed] nets: [join [lmap net $changed {$net getName}] {, }]"

set drc_report $level_dir/reports/${window_tag}_drc.rpt
if {[llength $changed]} {
  route_details $drc_report
} else {
  file copy -force $level_dir/reports/${from_tag}_drc.rpt $drc_report
}
remove_blockages $edge_blockages
save_stage $window_to
# In route-top-31 the second pass stopped here with "invalid command name
# chen" from check_antennas after its route, with nothing saved. The
# database is now saved first, and a failure of the check is a fault of
# the stage, written with its trace.
set antenna_faults {}
if {[catch {check_antennas -report_file $level_dir/reports/antenna_$window_tag.rpt} antennas]} {
  utl::warn FLW 167 "check_antennas failed: $::errorInfo"
  set antenna_faults [list "check_antennas failed ($antennas)"]
  set antennas 0
}

# -----------------------------------------------------------------------------
# Extracted timing and checks
# -----------------------------------------------------------------------------
extract_to $level_dir/$window_to.spef
read_parasitics $level_dir/$window_to.spef
set window_spef $level_dir/$window_to.spef
report_windows "Windows after the route, extracted (ps)"
read_flow_constraints
align_ports
read_parasitics $level_dir/$window_to.spef
record_slack $window_to "windows, extracted"
read_mode_constraints
align_ports
read_parasitics $level_dir/$window_to.spef
report_stage $window_to

set markers [route_markers $drc_report]
if {[llength $markers]} {
  utl::warn FLW 162 "The window route left [join $markers {, }]"
}

fail_on_faults [concat \
  $antenna_faults \
  [expr {[file exists $drc_report] ? {} : [list "no router report $drc_report"]}] \
  [unrouted_nets] \
  [expr {$antennas > 0 ? [list "$antennas antenna violations"] : {}}] \
  [illegal_placement] \
  [unconnected_supplies]]
