# Worst paths of the placed cluster by interface, at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc

# Functional mode as sign-off reads it
# The flow leaves scan_en free for hold repair of the shift paths. Here it is held low again, so the
# scan enable's fanout to every scan flop does not hide the functional paths.
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(GUP_SDC)
estimate_parasitics -placement

proc worst {title args} {
    puts "\n==== $title"
    report_checks -corner slow -path_delay max -group_path_count 3 -format end {*}$args
    report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 {*}$args
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
worst "worst of all"

# Bank read, ECC and crossbar
set bank_outputs [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "direction == output"]
worst "bank read data" -through $bank_outputs

# Down buses into the tiles and up buses out of them
set tile_inputs [get_pins -of_objects [get_cells -hierarchical *u_tile] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells -hierarchical *u_tile] -filter "direction == output"]
worst "into the tiles" -to $tile_inputs
worst "out of the tiles" -from $tile_outputs

# Fabric ports
worst "fill and drain inputs" -from [get_ports {fill_valid fill_data[*] drain_ready}]
worst "fill and drain outputs" -to [get_ports {fill_ready drain_valid drain_data[*]}]

# Scheduler and crossbar inside the top
worst "scheduler" -through [get_pins -hierarchical u_sched/*]
worst "crossbar" -through [get_pins -hierarchical u_xbar/*]
worst "stations" -through [get_pins -hierarchical *u_station/*]
