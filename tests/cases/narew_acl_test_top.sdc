# CORNER
# TEST_TOP_ROLE is slow (SS, aged) or fast (FF, fresh); TEST_TOP_VIEW is model or netlist.
set corner_role $::env(TEST_TOP_ROLE)
set aging [expr {$corner_role eq "slow" ? 1.04 : 1.0}]

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports {core_clk reg_clk}]

# MODE
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The top's own derates are those of the grade. In the netlist run they also cover the
# block's cells, which sign off with the same figures.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late [expr {1.05 * $aging}]
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late [expr {1.10 * $aging}] $macro_cells

# The model already carries the block's derates, so its instance gets none of the top's.
if {$::env(TEST_TOP_VIEW) eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# RESETS
# Both resets are asynchronous at the block and bounded there without clock latency, so the
# top bounds its reset registers the same way and checks no hold on them.
set reset_launch [get_cells {launch_core_rst_n launch_reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_launch
set_false_path -hold -from $reset_launch
