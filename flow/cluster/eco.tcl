# Timing ECO on the routed top: setup at the slow corner and hold at the fast corner, then a detailed route
#
# Routed top R2 missed hold at the fast corner by up to 58.1 ps (tile outputs into the stations, bank inputs,
# tile scan inputs) and setup at the slow corner by up to 25.3 ps (bank read data through the SEC-DED
# decoder, the scheduler's cursor), once the clock nets had their real wires. Each was read with one corner
# loaded (flow/cluster/corner_check.tcl). This stage repairs both from parasitics extracted from the routed
# wires, with the SDC read after the tree. Both corners are loaded here, which sign-off never does; a divided
# clock would then get the slow latency up to its divider at the fast corner too, but the AXI divider is
# clocked through one buffer from the clock port's net (flow/cluster/cts_post.tcl), so that latency is the
# port net's wire and that buffer alone.
#
# Only added and resized cells are placed; every other cell is locked. A detailed route on a routed database
# routed every guide again over the old wires and stood at 1.4 million violations in its first pass, so every
# signal wire was removed and the whole top routed again from the updated guides. With ECO_INCREMENTAL set,
# only the wires of nets on changed cells are removed instead, and the rest keep theirs.
#
# The stage reads the routed database that the route stage left (copied to 5_route_routed.odb by the make
# rule, so the ECO never reads its own output) and writes 5_route.odb, which the final stage reads.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
# The first round reads the route stage's copy; a later round names its own input
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_routed.odb"}]
read_db $results/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
proc parasitics {name extract} {
    set spef $::env(RESULTS_DIR)/$name.spef
    if {$extract} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
proc report_corners {label} {
    puts "eco: $label"
    puts [format "eco: setup slow %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow]]
    puts [format "eco: hold fast %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner fast] \
        [sta::total_negative_slack -min -corner fast]]
    puts [format "eco: hold slow %.1f ps" [sta::worst_slack -min -corner slow]]
}

# Constraints as sign-off reads them in the functional mode; the SDC's set_load is timed only once the
# parasitics are read again after it.
parasitics 5_4_eco_before 1
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(GUP_SDC)
parasitics 5_4_eco_before 0
report_corners before
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Clock and signal slew, in the second round
if {[info exists ::env(ECO_REPAIR_SLEW)] && $::env(ECO_REPAIR_SLEW)} {
    source [file dirname [info script]]/eco_slew.tcl
}
source [file dirname [info script]]/setup_repair.tcl
eco_setup_repair $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose

# Added and resized cells move; every other cell is locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

if {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL)} {
    # Only the nets on added or resized cells lose their wires, and the detailed router connects them among
    # the routed rest, as the third and fourth rounds do (flow/cluster/eco_last.tcl, eco_hold.tcl). The clock
    # nets keep their wires, which a full route moved, and hold with them (by up to 36 ps in E1 of run 5).
    set touched_nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched_nets [$iterm getNet]
            }
        }
    }
    set removed 0
    foreach net [lsort -unique $touched_nets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: wires of $removed of [llength [lsort -unique $touched_nets]] nets on changed cells removed"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
} else {
    # Top run 15 stopped here with GRT-0116 after the first round's repair. The guides come from an
    # incremental route of the changed nets alone, and the detailed route below routes every net again, so
    # overflow left here only warns (GRT-0115) and the detailed route resolves it.
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
    # Every signal wire goes; the power grid stays
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: wires of $removed nets removed"
}

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the closing extraction, which drops the router's patches from the wires
# (sign-off of E1 read 43,562 spacing markers on a database written after it)
write_db $results/5_route.odb
parasitics 5_4_eco_after 1
report_corners after
# The routed result's slew at SS, in the round that repairs it
if {[llength [info procs slew_violators]]} {
    puts "eco: [llength [slew_violators]] pins over the slew limit at SS after the route"
}
