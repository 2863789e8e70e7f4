# gup_tile, scan shift mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The tester switches scan_en between shift and capture cycles at the shift clock, so it is not held by case
# analysis here. It is timed as an ordinary input within the shift budget below, and the capture paths are
# timed at the shift clock along with the chains.

# Boundary cells
set_load 10 [all_outputs]
if {![info exists ::env(WRITE_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port at the shift budget
# The chain ports and scan_en keep 1 ns inside, so that a top port, a tile and the wire between fit one shift
# cycle.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n dn_* up_ready}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 9000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set outputs [get_ports {up_valid up_kind[*] up_data[*]}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min -80 $outputs
set_output_delay {*}$outside -max 9000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {scan_out[*]}]
