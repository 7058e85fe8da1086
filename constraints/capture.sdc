# ttp scan capture mode

# Clocks
# The tester drives both clock pins at 25 MHz in phase, as in shift.
set capture_period 40.0

create_clock -name core_clk -period $capture_period [get_ports core_clk]
create_clock -name ctrl_clk -period $capture_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# The two clock pins may still see their edges up to 0.2 ns apart, so paths between the
# clocks carry that on top of the capture clock's own uncertainty (this value replaces it).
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

# Capture selected
# Capture holds the scan enable low, so every flop loads its functional input, and the
# test mode high, which bypasses the reset synchronizers: each reset pin then reaches the
# synchronous reset of every flop of its clock directly, as data from the tester. The
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Core clock ports
set core_inputs [get_ports {px_valid px_sol px_xoff px_data[*] res_tready core_rst_n scan_en
    scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_tvalid res_tlast res_tdata[*] scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Control clock ports
# Chain 7 is the one chain stitched on ctrl_clk.
set ctrl_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
    axil_bready axil_araddr[*] axil_arvalid axil_rready ctrl_rst_n scan_in[7]}]
set ctrl_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
    axil_rdata[*] axil_rresp[*] axil_rvalid scan_out[7]}]
set_input_delay {*}$ctrl -max 10.0 $ctrl_inputs
set_input_delay {*}$ctrl -min 0.0 $ctrl_inputs
set_output_delay {*}$ctrl -max 10.0 $ctrl_outputs
set_output_delay {*}$ctrl -min 0.0 $ctrl_outputs
