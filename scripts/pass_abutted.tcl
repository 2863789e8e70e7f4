# Pass-through timing between two abutted clusters, from cluster A's second stage to cluster B's first
# Usage: TOP_DIR=build/signoff/cluster VIEWS_DIR=build/views [SDC=constraints/cluster_func.sdc]
#        sta -no_init -no_splash -exit scripts/pass_abutted.tcl

proc fail {message} {
    puts "pass_abutted: FAIL, $message"
    exit 1
}

foreach name {TOP_DIR VIEWS_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set top_dir $::env(TOP_DIR)
set views_dir $::env(VIEWS_DIR)
set sdc constraints/cluster_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set netlist $top_dir/layout/final.v
set spef(slow) $top_dir/parasitics/SS.spef
set spef(fast) $top_dir/parasitics/FF.spef
set tile_lib(slow) $views_dir/gup_tile_slow.lib
set tile_lib(fast) $views_dir/gup_tile_fast.lib
foreach path [list $netlist $spef(slow) $spef(fast) $tile_lib(slow) $tile_lib(fast) $sdc] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}

# One session for each corner
# With -corner, this sta keeps only the last instance that one SPEF was read for, so each corner is timed in a
# session of its own, which reads both instances' parasitics without -corner.
if {![info exists ::env(CORNER)]} {
    set failed 0
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        if {[catch {exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    puts "pass_abutted: [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}
set corner $::env(CORNER)
switch $corner {
    slow { lassign {SS max setup} process side check }
    fast { lassign {FF min hold} process side check }
    default { fail "corner $corner" }
}
sta::set_thread_count 2
suppress_msg 1212

# Clock, uncertainty, derates and driver of the cluster's own constraints
set stream [open $sdc]
set text [read $stream]
close $stream
foreach {name pattern} {
    period {create_clock -name clk -period (\S+) \[get_ports clk\]}
    setup_uncertainty {set_clock_uncertainty -setup (\S+) \[all_clocks\]}
    hold_uncertainty {set_clock_uncertainty -hold (\S+) \[all_clocks\]}
    early_cell {set_timing_derate -early (\S+) -cell_delay\n}
    late_cell {set_timing_derate -late (\S+) -cell_delay\n}
    early_net {set_timing_derate -early (\S+) -net_delay\n}
    late_net {set_timing_derate -late (\S+) -net_delay\n}
    driver {set_driving_cell -lib_cell (\S+) -pin Y \[all_inputs\]}
} {
    if {![regexp $pattern $text -> value]} {
        fail "no '$pattern' in $sdc"
    }
    set constraint($name) $value
}

# Cells, banks and tile views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                      OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${process}_nldm_220123.lib] {
        set lib $platform/lib/NLDM/asap7sc7p5t_$name
        if {![file exists $lib]} {
            fail "$lib does not exist"
        }
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $tile_lib($corner)

# Two clusters, abutted
# Every port of a cluster that is not joined to the other is brought out to a chip port.
set stream [open $netlist]
set text [read $stream]
close $stream
if {![regexp {module gup_cluster \(.*?endmodule} $text module]} {
    fail "no module gup_cluster in $netlist"
}
set ports {clk_a clk_b scan_en}
set declarations {"  input clk_a, clk_b, scan_en;" "  wire [255:0] link_data;" "  wire link_valid;"}
set connections(a) {".clk(clk_a)" ".scan_en(scan_en)" ".pass_out_data(link_data)" ".pass_out_valid(link_valid)"}
set connections(b) {".clk(clk_b)" ".scan_en(scan_en)" ".pass_in_data(link_data)" ".pass_in_valid(link_valid)"}
set chip_nets [list [list clk_a {*P clk_a I} {*I u_a:clk I}] [list clk_b {*P clk_b I} {*I u_b:clk I}] \
    [list scan_en {*P scan_en I} {*I u_a:scan_en I} {*I u_b:scan_en I}] \
    [list link_valid {*I u_a:pass_out_valid O} {*I u_b:pass_in_valid I}]]
for {set bit 0} {$bit < 256} {incr bit} {
    lappend chip_nets [list link_data\[$bit\] "*I u_a:pass_out_data\[$bit\] O" "*I u_b:pass_in_data\[$bit\] I"]
}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $module] {
    set letter [string toupper [string index $direction 0]]
    set bits [list ""]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits \[$bit\]
        }
    }
    foreach instance {a b} {
        if {$name in {clk scan_en} || [lsearch -glob $connections($instance) ".$name\(*"] >= 0} {
            continue
        }
        lappend ports ${instance}_$name
        lappend declarations "  $direction $range${instance}_$name;"
        lappend connections($instance) ".$name\(${instance}_$name)"
        foreach bit $bits {
            lappend chip_nets [list ${instance}_$name$bit "*P ${instance}_$name$bit $letter" "*I u_$instance:$name$bit $letter"]
        }
    }
}
if {[llength $ports] < 60} {
    fail "[llength $ports] chip ports from the ports of $netlist"
}
set chip_file [file tempfile chip_path pass_abutted.v]
puts $chip_file "module gup_cluster_pair ([join $ports {, }]);"
puts $chip_file [join $declarations \n]
puts $chip_file "  gup_cluster u_a ([join $connections(a) {, }]);"
puts $chip_file "  gup_cluster u_b ([join $connections(b) {, }]);"
puts $chip_file "endmodule"
close $chip_file
read_verilog $netlist
read_verilog $chip_path
file delete $chip_path
link_design gup_cluster_pair

# Chip-level parasitics
# Each chip net is a wire of zero length, given as 1 mOhm and no capacitance. Without it the timer does not
# join the instances' parasitics at their pins, and a joint net keeps only the driving side's wire.
set chip_file [file tempfile chip_path pass_abutted.spef]
puts $chip_file [join {{*SPEF "IEEE 1481-1998"} {*DESIGN "gup_cluster_pair"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""}
    {*VERSION ""} {*DESIGN_FLOW ""} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]} {*T_UNIT 1 NS} {*C_UNIT 1 PF}
    {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}} \n]
foreach chip_net $chip_nets {
    set nodes [lrange $chip_net 1 end]
    puts $chip_file "\n*D_NET [lindex $chip_net 0] 0\n*CONN\n[join $nodes \n]\n*CAP\n*RES"
    set root [lindex $nodes 0 1]
    set index 0
    foreach node [lrange $nodes 1 end] {
        puts $chip_file "[incr index] $root [lindex $node 1] 0.001"
    }
    puts $chip_file "*END"
}
close $chip_file
read_spef $chip_path
file delete $chip_path
foreach instance {u_a u_b} {
    read_spef -path $instance $spef($corner)
}

# Chip clock
# We assume one chip clock that reaches both clk ports at the same time, each through the locked driver, so
# the two clusters differ only by their own trees, which are propagated through their parasitics.
create_clock -name clk -period $constraint(period) [get_ports {clk_a clk_b}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $constraint(setup_uncertainty) [all_clocks]
set_clock_uncertainty -hold $constraint(hold_uncertainty) [all_clocks]
set_driving_cell -lib_cell $constraint(driver) -pin Y [get_ports {clk_a clk_b scan_en}]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early $constraint(early_cell) -cell_delay
set_timing_derate -late $constraint(late_cell) -cell_delay
set_timing_derate -early $constraint(early_net) -net_delay
set_timing_derate -late $constraint(late_net) -net_delay

# Both sides annotated
set scene [lindex [get_scenes *] 0]
foreach instance {u_a u_b} {
    set probe [get_nets -quiet [list $instance/pass_out_data\[0\] $instance/pass_in_data\[0\]]]
    if {[llength $probe] != 2} {
        fail "no pass-through nets in $instance"
    }
    foreach net $probe {
        if {[$net wire_capacitance $scene max] <= 0} {
            fail "no parasitics on [get_full_name $net]"
        }
    }
}

# Paths over the joint, one for each bit
set joint [get_pins -quiet {u_a/pass_out_valid u_a/pass_out_data[*]}]
if {[llength $joint] != 257} {
    fail "[llength $joint] pass_out pins on u_a, expected 257"
}
set paths [find_timing_paths -path_delay $side -through $joint -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    fail "no $check path over the joint"
}
set ends {}
set worst ""
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^u_a/u_pass/group\d_stage2} $start] || ![regexp {^u_b/u_pass/group\d_stage1} $end]} {
        fail "$check path from $start to $end"
    }
    dict set ends $end 1
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
    }
}
if {[dict size $ends] != 257} {
    fail "[dict size $ends] $check endpoints over the joint, expected 257"
}
report_checks -path_delay $side -through $joint -format full_clock_expanded -fields {slew cap} -digits 1

lassign $worst slack start end
puts [format "pass_abutted: %s at %s over 257 bits, worst slack %.1f ps (%s to %s)" $check $process $slack $start $end]
if {$slack < 0} {
    exit 1
}
