# -----------------------------------------------------------------------------
# checks.tcl : stage reports and the checks that fail a stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc cell_counts {} {
  set counts [dict create total 0 flops 0 clock_gates 0 slvt 0 buffers 0 taps 0 macros 0]
  set area [dict create cells 0.0 macros 0.0]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set area macros [expr {[dict get $area macros] + $size}]
      continue
    }
    # Filler and decap cells count in neither the cells nor their area.
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {$name eq $::tap_cell} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return [list $counts $area]
}

proc report_stage {stage} {
  set file $::level_dir/reports/$stage.rpt
  file mkdir [file dirname $file]
  lassign [cell_counts] counts area

  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {[dict get $area cells] + [dict get $area macros]}]

  set setup_wns [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] 1]
  set hold_wns  [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] min] 1]
  set hold_tns  [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min] 1]

  set out [open $file w]
  puts $out "$::level $stage"
  puts $out ""
  puts $out [format "%-28s %12s %12s" "Timing (ps)" WNS TNS]
  puts $out [format "%-28s %12s %12s" "setup at ss" $setup_wns $setup_tns]
  puts $out [format "%-28s %12s %12s" "hold at ff" $hold_wns $hold_tns]
  puts $out ""
  puts $out [format "%-28s %12s" "Cells" Count]
  foreach key {total flops clock_gates buffers slvt taps macros} {
    puts $out [format "%-28s %12d" $key [dict get $counts $key]]
  }
  puts $out [format "%-28s %11.1f%%" "slvt share" \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
  puts $out ""
  puts $out [format "%-28s %12s" "Area (um2)" ""]
  puts $out [format "%-28s %12.1f" "standard cells and taps" [dict get $area cells]]
  puts $out [format "%-28s %12.1f" "macros" [dict get $area macros]]
  puts $out [format "%-28s %12.1f" "core" $core_area]
  puts $out [format "%-28s %11.1f%%" "utilization" [expr {100.0 * $used / $core_area}]]
  close $out

  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $::level_dir/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 \
    -digits 1 > $::level_dir/reports/${stage}_hold.rpt
  utl::info FLW 40 "Report:\n[exec cat $file]"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Each check returns a list of faults.

# An endpoint that is not held at a constant and has no slack at the slow
# corner is unconstrained. check_setup misses outputs without a delay here.
proc unconstrained_endpoints {} {
  set faults {}
  foreach pin [all_registers -data_pins] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend faults {*}[unconstrained $pin]
    }
  }
  foreach port [all_outputs] {
    lappend faults {*}[unconstrained $port]
  }
  return $faults
}

proc unconstrained {object} {
  set slack [get_property $object slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    return [list "unconstrained endpoint [get_full_name $object]"]
  }
  return {}
}

proc illegal_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  [$block getRows]
  set row   [lindex $rows 0]
  set site  [[$row getSite] getWidth]
  set pitch [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $pitch} {
      lappend faults "$name is off the site and row grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  return $faults
}

proc unconnected_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net grid: $message"
    }
  }
  return $faults
}

proc illegal_placement {} {
  set count [check_placement -verbose -report_file_name $::level_dir/reports/placement.rpt]
  if {$count ne "" && $count > 0} {
    return [list "$count placement violations"]
  }
  return {}
}

# Writes every fault, then fails the stage if there was one.
proc fail_on_faults {faults} {
  set file $::level_dir/reports/faults.rpt
  set out [open $file w]
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  if {[llength $faults]} {
    utl::error FLW 50 "[llength $faults] faults, the first: [join [lrange $faults 0 9] \n]"
  }
  utl::info FLW 51 "No faults."
}
