# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top with its four partitions
# -----------------------------------------------------------------------------
package require json

set part     swz_part
set top      lomond_swz
set modes    {func shift}
set corners  {SS FF}
set out_dir  [expr {[info exists env(FLAT_OUT)] ? $env(FLAT_OUT) : "build/checks/flat_timing"}]
set session  [file join [file dirname [info script]] flat_timing_session.tcl]
if {![info exists env(FLOW_HOME)]} {
  set env(FLOW_HOME) /opt/orfs/flow
}

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc verdict {} {
  if {[llength $::misses]} {
    puts "FLAT_TIMING FAIL: [llength $::misses] misses"
    exit 1
  }
  puts "FLAT_TIMING PASS"
  exit 0
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# The sign-off run's exported netlist and parasitics come first. With the
# flow's netlist, PART_SPEF_DIR and TOP_SPEF_DIR must name the parasitics.
set inputs [dict create]
foreach {level key} [list $part PART $top TOP] {
  set exported build/signoff/$level/layout/final.v
  if {[info exists env(${key}_NETLIST)]} {
    set netlist $env(${key}_NETLIST)
  } elseif {[file exists $exported]} {
    set netlist $exported
  } else {
    set netlist build/$level/final.v
  }
  set spef_dir [expr {[info exists env(${key}_SPEF_DIR)] ? $env(${key}_SPEF_DIR) : "build/signoff/$level/parasitics"}]
  if {![file readable $netlist]} {
    miss "cannot read the $level netlist $netlist"
  }
  dict set inputs $level [list $netlist $spef_dir]
  puts "$level: $netlist, parasitics from $spef_dir"
}
if {[llength $misses]} {
  verdict
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# One sta session for each mode and corner, as sign-off times them, all
# running side by side.
file mkdir $out_dir
set env(PART_NETLIST) [lindex [dict get $inputs $part] 0]
set env(TOP_NETLIST)  [lindex [dict get $inputs $top] 0]
set runs {}
foreach corner $corners {
  set env(PART_SPEF) [file join [lindex [dict get $inputs $part] 1] $corner.spef]
  set env(TOP_SPEF)  [file join [lindex [dict get $inputs $top] 1] $corner.spef]
  set env(FLAT_SPEF) ""
  foreach name {PART_SPEF TOP_SPEF} {
    if {![file readable $env($name)]} {
      miss "cannot read $env($name), so $corner is timed without parasitics"
      set env(PART_SPEF) ""
      set env(TOP_SPEF)  ""
      break
    }
  }
  if {$env(TOP_SPEF) ne ""} {
    set stitched [file join $out_dir ${corner}_flat.spef]
    set stitcher [file join [file dirname [info script]] spef_stitch.py]
    if {[catch {exec python3 $stitcher $env(TOP_SPEF) $env(PART_SPEF) $part $stitched} text]} {
      miss "the parasitics of $corner could not be stitched: $text"
    } else {
      puts $text
      set env(FLAT_SPEF) $stitched
    }
  }
  foreach mode $modes {
    set env(FLAT_CORNER) $corner
    set env(FLAT_MODE)   $mode
    set env(FLAT_OUT)    $out_dir
    set log [file join $out_dir ${mode}_$corner.log]
    set channel [open "|sta -no_init -exit $session 2>@1" r]
    lappend runs [list $mode $corner $channel $log]
  }
}

set results [dict create]
foreach run $runs {
  lassign $run mode corner channel log
  set text [read $channel]
  if {[catch {close $channel}]} {
    miss "the $mode $corner session failed, see $log"
  }
  set channel [open $log w]
  puts -nonewline $channel $text
  close $channel
  if {![regexp -line {^FLAT done$} $text]} {
    miss "the $mode $corner session did not finish, see $log"
    continue
  }
  set count 0
  regexp -line {^FLAT copies (\d+)} $text -> count
  if {$count != 4} {
    miss "the $mode $corner session found $count copies of $part, planned 4"
  }
  foreach {line name value} [regexp -all -inline -line {^FLAT (\w+) (\S+)$} $text] {
    dict set results $mode $corner $name $value
  }
  if {[dict exists $results $mode $corner unannotated] && [dict get $results $mode $corner unannotated] > 0} {
    miss "[dict get $results $mode $corner unannotated] drivers have no parasitics in $mode at $corner, see ${mode}_${corner}_unannotated.txt"
  }
  if {[dict exists $results $mode $corner loadless]} {
    puts "note: [dict get $results $mode $corner loadless] drivers in $mode at $corner reach no load, so have nothing to annotate"
  }
}

# -----------------------------------------------------------------------------
# Against the top's own run
# -----------------------------------------------------------------------------
# The top alone is timed by the partition's Liberty view, so its figures
# leave out the paths inside the partitions.
set alone [dict create]
set report build/signoff/$top/report.json
if {[file readable $report]} {
  set channel [open $report]
  set alone [dict get [json::json2dict [read $channel]] figures]
  close $channel
} else {
  puts "note: no $report to compare with"
}

proc alone {word mode corner} {
  set key ${word}_slack_${mode}_${corner}_ns
  if {[dict exists $::alone $key]} {
    return [format "%.3f" [dict get $::alone $key]]
  }
  return "-"
}

set table {}
set figures {}
set late {}
set worst [dict create setup "" hold ""]
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $results $mode $corner]} {
      continue
    }
    set row [list $mode $corner]
    foreach word {setup hold} {
      if {![dict exists $results $mode $corner ${word}_wns_ns]} {
        lappend row - - -
        continue
      }
      set wns [dict get $results $mode $corner ${word}_wns_ns]
      set tns [dict get $results $mode $corner ${word}_tns_ns]
      lappend row [format "%.3f" $wns] [format "%.3f" $tns] [dict get $results $mode $corner ${word}_failing]
      lappend figures [format "FIGURE flat_%s_%s_%s_ns %.4f" $word $mode $corner $wns]
      if {$wns < 0} {
        lappend late [format "%s slack %.3f ns in %s at %s, %.3f ns in all" $word $wns $mode $corner $tns]
      }
      if {[dict get $worst $word] eq "" || $wns < [dict get $worst $word]} {
        dict set worst $word $wns
      }
    }
    lappend row [alone setup $mode $corner] [alone hold $mode $corner]
    lappend table $row
  }
}

set layout "%-6s %-6s %10s %11s %8s %10s %11s %8s %10s %10s"
puts [format $layout mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing "top setup" "top hold"]
foreach row $table {
  puts [format $layout {*}$row]
}
puts [join $figures \n]
foreach text $late {
  miss $text
}

foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $results $mode $corner]} {
      miss "no result for $mode at $corner"
    }
  }
}
foreach word {setup hold} {
  if {[dict get $worst $word] ne ""} {
    puts [format "FIGURE flat_%s_slack_ns %.4f" $word [dict get $worst $word]]
  }
}
verdict
