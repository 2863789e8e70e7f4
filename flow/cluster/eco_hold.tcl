# Last timing round on the routed top (fourth ECO round, E4), routed incrementally
#
# The third round (flow/cluster/eco_last.tcl) moves clock pins onto other leaf buffers and repairs timing
# with the second round's parasitics, in which the moved pins have no wire yet. In top run 6 that left hold
# at -11.0 ps at FF on the scan input of a port register that the round had moved, although the round's own
# view read the hold margin met. This round reads the third round's routed database with the parasitics that
# the third round extracted after its route, in which every wire is real, repairs setup and then hold at both
# corners, and routes only the nets of added or resized cells again. With nothing to repair it writes the
# third round's database through unchanged and routes nothing.
#
# The make rule copies the third round's 5_route.odb and 5_6_eco3_after.spef to 5_6_eco3.odb and
# 5_6_eco3.spef. With changes the stage writes 5_7_eco4_groute.odb, which flow/cluster/eco_route.tcl routes
# into 5_route.odb and 5_7_eco4_after.spef for the final stage; without, it writes those two itself.
# Margins in ps: ECO4_SETUP_MARGIN and ECO4_HOLD_MARGIN (the make rule hashes them into the stamp).

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
foreach name {ECO4_SETUP_MARGIN ECO4_HOLD_MARGIN} {
    if {![info exists ::env($name)]} {
        error "eco4: $name is not set"
    }
}
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/5_6_eco3.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc read_parasitics {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}
read_parasitics $results/5_6_eco3.spef
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(GUP_SDC)
read_parasitics $results/5_6_eco3.spef

proc report_corners {label} {
    puts [format "eco4: %s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at FF, %.1f ps at SS" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
report_corners before
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -digits 1 -fields {slew cap fanout}

set block_masters {}
foreach inst [$block getInsts] {
    dict set block_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
source [file dirname [info script]]/setup_repair.tcl
eco_setup_repair $::env(ECO4_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO4_HOLD_MARGIN) -max_buffer_percent 2 -verbose
report_corners "after repair"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $block_masters $name] || [dict get $block_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco4: [llength $changed] cells added or resized"
foreach inst $changed {
    puts "eco4: changed [$inst getName] [[$inst getMaster] getName]"
}

if {[llength $changed] == 0} {
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco4.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $results/5_route.odb
    file copy -force $results/5_6_eco3.spef $results/5_7_eco4_after.spef
    puts "eco4: nothing to repair; the third round's database is written through and no net is routed"
} else {
    # Added and resized cells move; every other cell is locked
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

    # Wires of every net on a changed cell go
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
    puts "eco4: wires of $removed nets removed"
    # Overflow left by the incremental route only warns (GRT-0115), as in the earlier rounds
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco4.rpt

    # The detailed route runs in a process of its own from this database (flow/cluster/eco_route.tcl)
    write_db $results/5_7_eco4_groute.odb
}
