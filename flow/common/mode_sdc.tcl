# -----------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints, resolved on the final layout
# -----------------------------------------------------------------------------
# The mode's SDC (env SDC) is read on the final database with the tree built,
# so that each port budget's reference to the mean clock arrival resolves to
# a register clock pin of this netlist, and written back as plain SDC. With
# env CHECK set, the written file is read instead, as an integrator reads it,
# and every constraint must match the netlist.
source $::env(FLOW_DIR)/common/load.tcl

set ::clock_tree_built 1
set mode $::env(MODE)
set file $level_dir/${level}_$mode.sdc

if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  # open_stage reads env SDC, which the caller sets to the written file
  open_stage final [list ss]
  set text [read [set in [open $file]]]
  close $in
  foreach pattern {{^\s*source\s} {^\s*read_sdc\s} {\[\s*file\s}} {
    if {[regexp -line $pattern $text line]} {
      utl::error FLW 40 "$file refers to another file: $line"
    }
  }
  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    utl::error FLW 41 "$file defines no clock"
  }
  puts "mode $mode: $file reads back with $clocks clocks, no reference outside it"
} else {
  open_stage final [list ss]
  write_sdc -no_timestamp $file
  puts "mode $mode: wrote $file"
}
