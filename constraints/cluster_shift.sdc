# gup_cluster, scan shift mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock
# The divider keeps running in shift, so the AXI chain shifts at half the core rate. The clock is defined on
# the buffer after the divide-by-two flop, because one on the flop's own output stops the clock tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins -hierarchical *u_axi_clk_buf/Y]

# Forwarded AXI clock
# The tree builder clones the AXI clock buffer to give the AXI registers a driver of their own, so axi_clk
# stands on every copy, and the forwarded clock counts from the original, which drives the port.
create_generated_clock -name axi_clk_out -source [get_pins -hierarchical u_clkrst/u_axi_clk_buf/Y] -divide_by 1 \
    [get_ports s_axi_aclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# The tester switches scan_en between shift and capture cycles at the shift clock, so it is not held by case
# analysis here. It is timed as an ordinary input within the shift budget below, and the capture paths are
# timed at the shift clock along with the chains.

# Boundary cells
set_load 10 [all_outputs]
# The library's 320 ps slew limit stands only on cell pins, so it is set on the design as well, so that repair
# and sign-off see the wire into an output port (pass_out_data read 426.8 ps at SS in release 1.1).
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they get twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk_out]
set axi [at_mean_arrival axi_clk]

# Every port at the shift budget
set core_in [get_ports {fill_valid fill_data[*] drain_ready pass_in_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports {fill_ready drain_valid drain_data[*] pass_out_* status[*] irq scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI ports against the forwarded clock
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$host -max 4000 $axi_in
set_input_delay {*}$host -min 0 $axi_in
set_output_delay {*}$host -max 4000 $axi_out
set_output_delay {*}$host -min 0 $axi_out

# AXI scan chain
set_input_delay {*}$axi -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[9]}]

# Reset inputs
set resets [get_ports {rst_n s_axi_aresetn}]
set_input_delay {*}$core -max 0 $resets
set_input_delay {*}$core -min 0 $resets
# Both resets assert asynchronously, and the divider's clear is the two combined. Their paths keep the
# functional bound of one core cycle from the pin.
set_max_delay 1111 -ignore_clock_latency -from $resets
# Removal is not checked, because a two-flop synchronizer in each domain takes the release.
set_false_path -hold -from $resets
