source /opt/signoff/sdc.tcl

# CORNER
# signoff names the corner it loaded; the flow's own sessions default to the slow corner.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set corner_role [dict get {SS slow WC slow TT typical TC typical FF fast BC fast} $::env(SIGNOFF_CORNER)]
} else {
    set corner_role slow
}
set aging [expr {$corner_role eq "slow" ? 1.04 : 1.0}]

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, which selects D on every scan flop and lets the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_load 4 [all_outputs]
set_load 4 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late [expr {1.05 * $aging}]
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late [expr {1.10 * $aging}] $macro_cells

# CORE_CLK PORTS
set core_edge [at_mean_arrival core_clk]

set header_inputs [get_ports {hdr_valid hdr_meta[*] hdr_len[*] hdr_tag[*]}]
set_input_delay {*}$core_edge -max 400 $header_inputs
set_input_delay {*}$core_edge -min 0 $header_inputs
set_output_delay {*}$core_edge -max 500 [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hdr_ready]

set verdict_outputs [get_ports {vrd_valid vrd_action[*] vrd_label[*] vrd_tag[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports vrd_ready]
set_input_delay {*}$core_edge -min 0 [get_ports vrd_ready]
set_output_delay {*}$core_edge -max 500 $verdict_outputs
set_output_delay {*}$core_edge -min 0 $verdict_outputs

set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# REG_CLK PORTS
set reg_edge [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_edge -max 4000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 4000 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

set_input_delay {*}$reg_edge -max 500 [get_ports scan_in[7]]
set_input_delay {*}$reg_edge -min 0 [get_ports scan_in[7]]
set_output_delay {*}$reg_edge -max 500 [get_ports scan_out[7]]
set_output_delay {*}$reg_edge -min 0 [get_ports scan_out[7]]

# CLOCK DOMAIN CROSSINGS
# Requests, done and the interrupt cross in two-flop synchronizers, and the payload is held
# stable by the four-phase handshake. Bound the core-to-register delay to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same bound for the register-to-core direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same for the register-to-core direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]
# Both reset inputs are asynchronous and feed only their reset synchronizers. Bound their
# delay to the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
