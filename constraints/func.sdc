# ttp functional mode

# Clocks
set core_period 7.692
set ctrl_period 15.384

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# ctrl_clk is core_clk divided by two in the chip's clock block, so both clocks are timed
# together. Their rising edges may reach the pins up to 0.2 ns apart, which we add to the
# capture clock's own uncertainty on every path between them (this value replaces it).
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -setup 0.7
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -setup 0.45
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ctrl_clk] -hold 0.25
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks core_clk] -hold 0.25

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off
# Functional mode keeps scan shift and the test bypass of the reset synchronizers off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Backbone drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Pixel stream
set pixel_inputs [get_ports {px_valid px_sol px_xoff px_data[*]}]
set_input_delay {*}$core -max 3.4 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs

# Result stream
set result_outputs [get_ports {res_tvalid res_tlast res_tdata[*]}]
set_input_delay {*}$core -max 3.8 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set_output_delay {*}$core -max 3.8 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
    axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
    axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$ctrl -max 8.5 $axil_inputs
set_input_delay {*}$ctrl -min 0.0 $axil_inputs
set_output_delay {*}$ctrl -max 8.5 $axil_outputs
set_output_delay {*}$ctrl -min 0.0 $axil_outputs

# Resets
# Each reset pin feeds only its own two-flop synchronizer, and every flop is reset
# synchronously from there, so the pins are plain inputs of their clocks.
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctrl -max [expr {0.5 * $ctrl_period}] [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl -min 0.0 [get_ports ctrl_rst_n]

# Scan ports
# Chains 0 to 6 are stitched on core_clk and chain 7 on ctrl_clk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ctrl -max [expr {0.5 * $ctrl_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl -max [expr {0.5 * $ctrl_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl -min 0.0 [get_ports {scan_out[7]}]

# Update array rounding
# RATE reaches the lane copies of the update array on the edge after a pass start and
# holds for the rest of the pass, while the first word's rounding is registered seven
# edges after the start. The path from the copies through the shifter, the adder and
# the saturation is therefore timed over two cycles. An assertion in the update array
# checks that RATE holds on every edge but the two after a start.
set_multicycle_path -setup 2 -from [get_cells {u_basis_update.lane_rate*}] -to [get_cells {u_basis_update.updated_basis*}]
set_multicycle_path -hold 1 -from [get_cells {u_basis_update.lane_rate*}] -to [get_cells {u_basis_update.updated_basis*}]
