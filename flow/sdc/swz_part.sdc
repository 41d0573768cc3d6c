# -----------------------------------------------------------------------------
# swz_part.sdc : partition clock, port budgets and derates
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Clock-path slew limit, 8% of the core period
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written with no driving cell, because write_timing_model
# would add the clock driver's delay to every arc of the view.
if {!([info exists ::timing_views] && $::timing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load  4 [get_ports {row_data* row_valid}]
set_load 10 [get_ports {desc_done busy scan_out*}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the partition's registers.
# Every input leaves a top register beside the west edge, about 100 ps of
# clock-to-output and wire at SS, so 300 ps leaves the top room for its clock
# offset. Row outputs cross only the 4 um east strip to ports with 400 ps
# outside, and 100 ps covers the strip's buffer and the balance of the top's
# clock against the partition's. The credit and busy outputs feed one cycle
# of sequencer logic in the top, which gets 600 ps. Scan ports pass straight
# through the top's spine, so they take the top's scan budget plus 100 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor, flush, bank write and reset
set from_top [get_ports {rst_sync_n desc_valid desc_data* flush wr_en wr_line* wr_data*}]
set_input_delay  {*}$outside -max 300 $from_top
set_input_delay  {*}$outside -min   0 $from_top

# Credit and busy
set to_sequencer [get_ports {desc_done busy}]
set_output_delay {*}$outside -max 600 $to_sequencer
set_output_delay {*}$outside -min   0 $to_sequencer

# Row outputs
set rows [get_ports {row_data* row_valid}]
set_output_delay {*}$outside -max 500 $rows
set_output_delay {*}$outside -min   0 $rows

# Scan chains
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
