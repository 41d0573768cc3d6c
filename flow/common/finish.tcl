# -----------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist, constraints and parasitics
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/backend_clock.tcl
source $::env(FLOW_DIR)/common/backend_timing.tcl
source $::env(FLOW_DIR)/common/backend_checks.tcl

set ::clock_tree_built 1
open_stage 8_patch

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only, in each Vt flavour, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires, and static drop does not need them.
set vt_suffix [dict create LVT L RVT R SLVT SL]
set fillers {}
foreach vt [list $primary_vt $repair_vt] {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement $fillers
global_connect

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
save_stage final
write_def $level_dir/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/final.v
write_sdc -no_timestamp $level_dir/final.sdc

# Files for the GDS stream
set out [open $level_dir/stream.txt w]
foreach file [concat [list $tech_lef] $cell_lefs [macro_lefs]] {
  puts $out "lef $file"
}
foreach vt [list $primary_vt $repair_vt] {
  puts $out "gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds"
}
foreach name $block_names {
  puts $out "block $::env(BUILD_ROOT)/$name/$name.gds"
}
close $out

# The kit's rules hold one RC model, so the corners share one extraction.
extract_to $level_dir/final_ss.spef
foreach corner {ff tt} {
  file copy -force $level_dir/final_ss.spef $level_dir/final_$corner.spef
}

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------
read_parasitics $level_dir/final_ss.spef
record_slack 9_final "final, extracted"
report_clock_tree $level_dir/final_clock.txt "clock tree at 9_final, extracted"
report_stage 9_final

unset_case_analysis [get_ports scan_en]
record_slack 9_final "final, scan enable free"

fail_on_faults [concat \
  [unrouted_nets] \
  [illegal_placement] \
  [unconnected_supplies]]
