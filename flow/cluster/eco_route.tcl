# Detailed route of an ECO round, in a process of its own
#
# The round's repair script writes its database after the incremental global route, with the guides of the
# changed nets, and this script routes it in a new OpenROAD process. In top run 8 the third round routed in
# the process that had repaired the design. It stopped twice on DRT-1231 and routed again in that process,
# and the last attempt closed with 247 shorts and spacing faults that the stage did not count.
#
# Before the first attempt the make rule runs the pin check (flow/cluster/pin_check.tcl,
# scripts/pin_check.py), which names in ${round}_route_0.pins the pins where a wire of their net ends on a
# line of the router's cell grid with the pin's access point off that line (runs/cluster_pin_access.rst).
# On DRT-1231 the named pins are written to a file of this attempt and the stage stops. The make rule then
# starts the next attempt, which reads the same database again. Every attempt first removes the wires of
# the nets on every pin that the pin check or an earlier attempt named, keeping their guides. A router
# error or any violation left at the end of the route fails the stage.

set round $::env(ECO_ROUND)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/$::env(ECO_ROUTE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Nets named by the pin check (file 0) and by earlier attempts
set removed {}
for {set earlier 0} {$earlier < $attempt} {incr earlier} {
    set file $reports/${round}_route_$earlier.pins
    if {![file exists $file]} {
        error "$round: attempt $attempt, but $file of attempt $earlier is missing"
    }
    set channel [open $file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    set pins [lsearch -all -inline -not -exact $pins {}]
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "$round: no instance for the pin $pin of attempt $earlier"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$round: no net on the pin $pin of attempt $earlier"
        }
        set net [$iterm getNet]
        if {[lsearch -exact $removed [$net getName]] >= 0} {
            continue
        }
        lappend removed [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set by [expr {$earlier == 0 ? "the pin check" : "attempt $earlier"}]
        puts "$round: wire of [$net getName] removed for the pin $pin named by $by"
    }
}

# Route
set drc_report $reports/${round}_route_drc.rpt
file delete -force $drc_report
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {[string match *DRT-1231* $message] && [llength $pins] > 0} {
        set channel [open $reports/${round}_route_$attempt.pins w]
        puts $channel [join [lsort -unique $pins] "\n"]
        close $channel
        error "$round: attempt $attempt stopped on DRT-1231 at [llength [lsort -unique $pins]] pins"
    }
    error "$round: detailed route failed: $message"
}

# Closing violations
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
if {[llength $counts] == 0} {
    error "$round: the router's output gives no violation count"
}
set violations [lindex $counts end]
set listed 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set listed [regexp -all {violation type:} [read $channel]]
    close $channel
}
puts "$round: attempt $attempt closed with $violations violations, $listed in $drc_report"
if {$violations != 0 || $listed != 0} {
    error "$round: the route left $violations violations ($listed listed in $drc_report)"
}

# Every signal net with a driver and a load must have a wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "$round: [$net getName] has no wire"
        }
    }
}
if {$unrouted} {
    error "$round: $unrouted nets left without a wire"
}

check_antennas -report_file $reports/${round}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the closing extraction, which drops the router's patches from the wires
write_db $results/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(ECO_SPEF_OUT)

# Timing after the route
foreach corner {slow fast} {
    read_spef -corner $corner $results/$::env(ECO_SPEF_OUT)
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(GUP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $results/$::env(ECO_SPEF_OUT)
}
puts [format "%s: after the route: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at FF, %.1f ps at SS" $round \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
report_check_types -max_slew -violators -scenes slow
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
