# -----------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints, resolved on the final layout
# -----------------------------------------------------------------------------
# The mode's SDC (env SDC) is read on the final database with the tree built,
# so that each port budget's reference to the mean clock arrival resolves to
# a register clock pin of this netlist, and is written back as plain SDC.
# With env CHECK set, env SDC names a written file instead. It must refer to
# no other file, and is then read as an integrator reads it, where every
# constraint must match the netlist.
source $::env(FLOW_DIR)/common/load.tcl

set ::clock_tree_built 1
set mode $::env(MODE)

if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  set file $::env(SDC)
  set in [open $file]
  set text [read $in]
  close $in
  foreach pattern {{^\s*source\s.*$} {^\s*read_sdc\s.*$} {^.*\[\s*file\s.*$}} {
    if {[regexp -line $pattern $text line]} {
      puts "MISS $file refers to another file: [string trim $line]"
      exit 1
    }
  }

  open_stage final [list ss]
  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    puts "MISS $file defines no clock"
    exit 1
  }
  puts "mode $mode: $file reads back with $clocks clocks and refers to no other file"
} else {
  open_stage final [list ss]
  write_sdc -no_timestamp $level_dir/${level}_$mode.sdc
  puts "mode $mode: wrote $level_dir/${level}_$mode.sdc"
}
