# Timing ECO on the routed top: setup at the slow corner and hold at the fast corner, then a detailed route
#
# Routed top R2 missed hold at the fast corner by up to 58.1 ps (tile outputs into the stations, bank inputs,
# tile scan inputs) and setup at the slow corner by up to 25.3 ps (bank read data through the SEC-DED
# decoder, the scheduler's cursor), once the clock nets had their real wires. Each was read with one corner
# loaded (flow/cluster/corner_check.tcl). This stage repairs both from parasitics extracted from the routed
# wires, with the SDC read after the tree. Both corners are loaded here, which sign-off never does; a divided
# clock would then get the slow latency up to its divider at the fast corner too, but the AXI divider is
# clocked from the clock port's net (flow/cluster/cts_post.tcl), so that latency is the port net's wire alone.
#
# Only added and resized cells are placed; every other cell is locked. A detailed route on a routed database
# routed every guide again over the old wires and stood at 1.4 million violations in its first pass, so every
# signal wire is removed and the whole top is routed again from the updated guides.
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

# Clock and signal slew (a later round, ECO_REPAIR_SLEW = 1)
# Sign-off of E1 read 92 pins over the 320 ps slew limit at SS: the bank clock buffers (up to 564 ps), which
# hang four to a trunk net beside a leaf buffer, the leaf buffers on those and a few other trunk nets, and
# signal nets that no repair saw after routing (output ports, tile outputs into the stations). Each trunk net
# that feeds bank clock buffers gives them a driver of their own beside them, each clock driver whose loads
# still break the limit is sized up, and repair_design mends the signal nets.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
if {[info exists ::env(ECO_REPAIR_SLEW)] && $::env(ECO_REPAIR_SLEW)} {
    set before_slew [slew_violators]
    puts "eco: [llength $before_slew] pins over the slew limit at SS"
    set groups {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_bank_* [$inst getName]] && ![string match clkbuf_bank_drv_* [$inst getName]]} {
            dict lappend groups [[[$inst findITerm A] getNet] getName] $inst
        }
    }
    set count 0
    dict for {net_name insts} $groups {
        # Only a trunk net whose bank buffers break the limit gets a driver of its own, since the driver
        # delays those banks' clock by a buffer
        set over 0
        foreach inst $insts {
            if {[lsearch -exact $before_slew "[$inst getName]/A"] >= 0} {
                set over 1
            }
        }
        if {!$over} {
            continue
        }
        set pins {}
        set sx 0
        set sy 0
        foreach inst $insts {
            lappend pins [get_pins [$inst getName]/A]
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        incr count
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {$sx / [llength $insts] / double($dbu)}]
        set y [expr {$sy / [llength $insts] / double($dbu)}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_bank_drv_$count -net_name clknet_bank_drv_$count
        # insert_buffer may append a number to the names given, so the new net is found from a load
        set new_net [[[lindex $insts 0] findITerm A] getNet]
        $new_net setSigType CLOCK
        puts "eco: [$new_net getName] drives [llength $insts] bank clock buffers from $net_name"
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    foreach pin [slew_violators] {
        if {![string match clkbuf_* $pin]} {
            continue
        }
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[string match BUFx* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
                    puts "eco: [$driver getName] [[$driver getMaster] getName] to BUFx16f for $pin"
                    $driver swapMaster $master
                }
            }
        }
    }
    # The margin is wider than the flow's 20%: a repair buffer of E2 (wire26825, BUFx2) drove 92 um that the
    # full detailed route made slower than estimated, and sign-off read 418 ps at its loads.
    set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
    repair_design -slew_margin $slew_margin -cap_margin 20
    puts "eco: [llength [slew_violators]] pins over the slew limit at SS before routing"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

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
