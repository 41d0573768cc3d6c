# -----------------------------------------------------------------------------
# backend_eco.tcl : slew repair by driver sizing on extracted parasitics
# -----------------------------------------------------------------------------

# Pins over their slew limit at any loaded corner
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The next stronger cell of the same function and threshold voltage, or "".
# A hold delay cell has none, so it becomes a buffer, and the hold repair
# that follows restores any hold it loses.
proc stronger_master {name} {
  if {[regexp {^HB\d+xp\d+_(ASAP7_75t_\w+)$} $name -> suffix]} {
    return BUFx2_$suffix
  }
  if {![regexp {^([A-Za-z0-9]+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> base drive flavor suffix]} {
    return ""
  }
  for {set step [expr {$drive + 1}]} {$step <= 24} {incr step} {
    foreach candidate [list ${base}x${step}_$suffix ${base}x${step}f_$suffix] {
      set master [[ord::get_db] findMaster $candidate]
      if {$master ne "NULL" && ![dont_use_master $candidate]} {
        return $candidate
      }
    }
  }
  return ""
}

proc dont_use_master {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The driver of each pin over its slew limit steps up one size, for up to
# three rounds. Sizing keeps every net's pins, so only the resized cells'
# nets are routed again. Returns the number of cells resized.
#
# The pins are judged against eco_slew_limit, below the kit's 320 ps: in
# run route-part-5 a hold buffer that this repair left at 318 ps on the
# global-route estimate read 324.4 ps once routed and extracted. The kit's
# limit stands again afterwards.
set ::kit_max_transition 320
set ::eco_slew_limit     300

proc size_slew_drivers {} {
  set_max_transition $::eco_slew_limit [current_design]
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} {
      break
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
    set count 0
    foreach inst [dict values $drivers] {
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        incr count
      }
    }
    utl::info FLW 96 "Slew round $round: [llength $pins] pins over, $count drivers resized."
    incr resized $count
    if {!$count} {
      break
    }
  }
  set_max_transition $::kit_max_transition [current_design]
  return $resized
}
