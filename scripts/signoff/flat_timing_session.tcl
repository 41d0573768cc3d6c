# -----------------------------------------------------------------------------
# flat_timing_session.tcl : one mode and corner of the flat timing run
# -----------------------------------------------------------------------------
set corner  $env(FLAT_CORNER)
set mode    $env(FLAT_MODE)
set out_dir $env(FLAT_OUT)
set part    swz_part
set top     lomond_swz

source flow/common/settings.tcl
suppress_msg 1212

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# An ICG held open by its test enable passes no rising edge in OpenSTA,
# because the condition on its falling arc disables the default arc. The
# condition is dropped in a run-time copy of the sequential library, as the
# sign-off command does, so that shift mode times the gated registers.
set corner_key [string tolower $corner]
foreach file [cell_libs $corner_key [list $primary_vt $repair_vt]] {
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [file join $out_dir ${mode}_[file tail $file]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $file
}

# Macros, typical view at every corner
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_verilog $env(PART_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design $top

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $part} {
    lappend copies [get_full_name $cell]
  }
}
puts "FLAT copies [llength $copies] [lsort $copies]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Each copy takes the partition's parasitics under its instance name. A file
# whose names hold slashes declares another divider, which must be set.
proc read_parasitics {} {
  foreach {path instance} $::spefs {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
    sta::set_path_divider /
  }
}

# The stitched file joins the two halves of every net that crosses a
# partition's edge, which read_spef -path of each copy would leave split.
set spefs {}
if {[info exists env(FLAT_SPEF)] && $env(FLAT_SPEF) ne ""} {
  lappend spefs $env(FLAT_SPEF) ""
} elseif {$env(PART_SPEF) ne "" && $env(TOP_SPEF) ne ""} {
  foreach instance $copies {
    lappend spefs $env(PART_SPEF) $instance
  }
  lappend spefs $env(TOP_SPEF) ""
}
read_parasitics

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Mode SDC as sign-off reads it
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
    SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}]] {
  set ::$name $value
  set ::env($name) $value
}
source flow/sdc/${top}_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partition's SDC gives its banks 10% each way, since they have a
# typical view only. The top's SDC does not name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Constraints added for a bad-input run
if {[info exists env(FLAT_EXTRA_SDC)] && $env(FLAT_EXTRA_SDC) ne ""} {
  source $env(FLAT_EXTRA_SDC)
}

# Loads set by the SDC reach the nets' reduced models only once the
# parasitics are read again.
read_parasitics

# Drivers without parasitics
proc reaches_load {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  set others 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] ne $name} {
      incr others
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] ne $name} {
      incr others
    }
  }
  return [expr {$others > 0}]
}

if {[llength $spefs]} {
  set file [file join $out_dir ${mode}_${corner}_unannotated.txt]
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  # A driver that reaches no load has nothing to annotate: the tree
  # builder's dummy clock loads (clkload*) and the unread inputs.
  set unannotated 0
  set loadless 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[reaches_load $name]} {
      incr unannotated
    } else {
      incr loadless
    }
  }
  puts "FLAT unannotated $unannotated"
  puts "FLAT loadless $loadless"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set ns_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-9}]
set sides [expr {$corner eq "FF" ? {min} : {max min}}]
foreach side $sides {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set wns [expr {[worst_slack -$side] * $ns_per_unit}]
  set tns [expr {[total_negative_slack -$side] * $ns_per_unit}]
  set failing [sta::endpoint_violation_count $side]
  puts [format "FLAT %s_wns_ns %.4f" $word $wns]
  puts [format "FLAT %s_tns_ns %.4f" $word $tns]
  puts [format "FLAT %s_failing %d" $word $failing]
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $out_dir ${mode}_${corner}_$word.rpt]
}
puts "FLAT done"
