# -----------------------------------------------------------------------------
# lomond_swz.sdc : top clocks, port budgets, derates and crossings
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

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

# The fill buffer and store macros have a typical view only, so they take 10%.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written with no driving cell, because write_timing_model
# would add the clock driver's delay to every arc of the view.
if {!([info exists ::timing_views] && $::timing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load  4 [get_ports {row_data* row_valid*}]
set_load 10 [get_ports {fill_ready cmd_ready apb_prdata* apb_pready apb_pslverr scan_out*}]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Row outputs
set rows [get_ports {row_data* row_valid*}]
set_output_delay {*}$clk_outside -max 400 $rows
set_output_delay {*}$clk_outside -min   0 $rows

# Fill and command inputs
set dma_inputs [get_ports {fill_valid fill_data* cmd_valid cmd_data*}]
set_input_delay  {*}$clk_outside -max 550 $dma_inputs
set_input_delay  {*}$clk_outside -min   0 $dma_inputs

# Fill and command ready
set dma_outputs [get_ports {fill_ready cmd_ready}]
set_output_delay {*}$clk_outside -max 550 $dma_outputs
set_output_delay {*}$clk_outside -min   0 $dma_outputs

# Scan chains 0 to 35
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay  {*}$clk_outside -min 0            $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0            $clk_scan_out

# -----------------------------------------------------------------------------
# pclk interfaces
# -----------------------------------------------------------------------------
set pclk_outside [at_mean_arrival pclk]

# APB
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay  {*}$pclk_outside -min    0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min    0 $apb_outputs

# Scan chain 36
set_input_delay  {*}$pclk_outside -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay  {*}$pclk_outside -min 0            [get_ports {scan_in[36]}]
set_output_delay {*}$pclk_outside -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$pclk_outside -min 0            [get_ports {scan_out[36]}]

# -----------------------------------------------------------------------------
# Asynchronous resets and clock crossings
# -----------------------------------------------------------------------------
# rst_n and preset_n are asynchronous and reach only two-flop reset
# synchronizers in both domains. Their paths are bounded to one core period
# and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Every path between clk and pclk ends at a two-flop synchronizer or at a held
# APB register that a synchronized toggle qualifies. They are bounded to one
# core period and have no hold check, since the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
