# gup_tile, functional mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan held off
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode shifts nothing. The flow sets SCAN_EN_FREE instead, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# Boundary cells
# The timing views are written without a driving cell, because write_timing_model would count it into every arc.
set_load 10 [all_outputs]
if {![info exists ::env(WRITE_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Column bus, down words
# Every tile port has a flop on both sides of the edge. The outside gets 667 ps (60% of the cycle), because
# its path crosses the channel from the station and carries the skew of the top's tree, while inside the port
# flops sit at the pin band and need about a third of the 411 ps that is left.
set outside [at_mean_arrival clk]
set link_in [get_ports {dn_valid dn_type[*] dn_slot[*] dn_elem[*] dn_data[*] up_ready}]
set_input_delay {*}$outside -max 667 $link_in
set_input_delay {*}$outside -min 0 $link_in

# Column bus, up words
# The tile holds its up words for 80 ps after the clock at the fast corner. The station register sits beside
# the pin in the top and is clocked later than the tile's port flops, so the hold margin of that wire is
# bought here once rather than in twelve copies of the station.
set link_out [get_ports {up_valid up_kind[*] up_data[*]}]
set_output_delay {*}$outside -max 667 $link_out
set_output_delay {*}$outside -min -80 $link_out

# Reset
# The tile reset is synchronous and comes from a register in the top, so it is an ordinary data input.
set_input_delay {*}$outside -max 667 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
# A chain runs from one tile's scan_out to the next tile's scan_in with no register between, so both ends
# keep a quarter of the cycle and the wire in the top gets the half that is left.
set_input_delay {*}$outside -max 667 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 833 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 833 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {scan_out[*]}]
