# Slack of one stage at one corner and mode, with only that corner loaded

set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics
# A routed stage is extracted here, before the SDC measures the tree, and read again after it, because the
# SDC's set_load is timed wrongly until then. Earlier stages are estimated from placement.
set extracted [string match {[56]_*} $stage]
proc parasitics {extracted corner} {
    if {$extracted} {
        read_spef /tmp/corner_check_$corner.spef
    } else {
        estimate_parasitics -placement
    }
}
if {$extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef /tmp/corner_check_$corner.spef
}
parasitics $extracted $corner

# Constraints as sign-off reads them, with the scan enable held by the mode
unset -nocomplain ::env(SCAN_EN_FREE)
if {[string match {[4-6]_*} $stage]} {
    set ::clock_tree_built 1
}
source [file dirname $::env(GUP_SDC)]/cluster_$mode.sdc
parasitics $extracted $corner

puts "corner_check: $stage $mode $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Clock arrival at the register and macro clock pins
report_clock_latency -digits 1
foreach pattern {*u_tile/clk *u_ram/clk} {
    set arrivals {}
    foreach pin [get_pins -hierarchical $pattern] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
        puts [format "corner_check: %s arrival %.1f to %.1f ps over %d pins" $pattern \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
}
