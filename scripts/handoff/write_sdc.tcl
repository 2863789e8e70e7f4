# Standalone SDC of a level in one mode; the top's carries the budgets of its tiles
# tclsh write_sdc.tcl, with HANDOFF_LEVEL (tile or cluster), HANDOFF_MODE, HANDOFF_TOP_SDC (the level's SDC),
# HANDOFF_TILE_SDC, HANDOFF_ARRIVALS (the folder of clock_arrival.tcl's files), HANDOFF_LAYOUT (a line naming
# the layout) and HANDOFF_OUT in the environment.
#
# The committed SDC is evaluated with its commands recorded rather than run, so the output keeps its object
# queries, order and labels. Delays given from at_mean_arrival become numbers from the clock's ideal edge,
# and the tile SDC's port delays become delays on the tile pins in the top.

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_TOP_SDC HANDOFF_TILE_SDC HANDOFF_ARRIVALS HANDOFF_LAYOUT HANDOFF_OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "write_sdc: $name is not set"
        exit 1
    }
}
set mode $::env(HANDOFF_MODE)
set top_level $::env(HANDOFF_LEVEL)
if {$top_level ni {tile cluster}} {
    puts stderr "write_sdc: unknown level $top_level"
    exit 1
}

# Clock arrival files
proc read_arrivals {path} {
    if {![file readable $path]} {
        error "write_sdc: no clock arrival file $path"
    }
    set found [dict create clock {} macro {} port {}]
    set file [open $path]
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            clock {
                if {[llength $line] != 9} {
                    error "write_sdc: unread line in $path: $line"
                }
                lassign $line - name pin late early source_late source_early entry_late entry_early
                dict set found clock $name [dict create pin $pin late $late early $early source_late $source_late \
                    source_early $source_early entry_late $entry_late entry_early $entry_early]
            }
            macro {
                lassign $line - name master late early
                dict set found macro $name [dict create master $master late $late early $early]
            }
            port {
                dict set found port [lindex $line 1] [lindex $line 2]
            }
        }
    }
    close $file
    return $found
}
foreach level [lsort -unique [list $top_level tile]] {
    foreach corner {slow fast} {
        set arrival($level,$corner) [read_arrivals $::env(HANDOFF_ARRIVALS)/${level}_${mode}_$corner.tcl]
    }
}

# Recorded text
set output {}
set emitted_lines {}
set sdc_file ""
set sdc_lines {}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing
    set_clock_groups create_generated_clock}

proc quoted {word} {
    if {[string match {\[*\]} $word] && [regexp {^\[(get_|all_)} $word]} {
        return $word
    }
    if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
        return $word
    }
    return "{[regsub -all {\s+} [string trim $word] { }]}"
}

proc object_query {command args} {
    set words [list $command]
    foreach arg $args {
        lappend words [quoted $arg]
    }
    set text "\[[join $words { }]\]"
    dict set ::queries $text [list $command {*}$args]
    return $text
}
set queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
        all_registers} {
    interp alias {} $command {} object_query $command
}

# Line of the committed SDC that runs the current command
proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [dict get $frame file] eq $::sdc_file} {
            return [dict get $frame line]
        }
    }
    return 0
}

# Comments of the paragraph above a command: each block gives its first line as a label, and the block right
# above an exception gives all of it, since that is the exception's reason
proc labels {line command} {
    set first [expr {$line - 1}]
    while {$first > 1 && [string trim [lindex $::sdc_lines [expr {$first - 2}]]] ne ""} {
        incr first -1
    }
    set blocks {}
    set block {}
    for {set number $first} {$number < $line} {incr number} {
        if {[regexp {^\s*#} [lindex $::sdc_lines [expr {$number - 1}]]]} {
            lappend block $number
        } elseif {[llength $block]} {
            lappend blocks $block
            set block {}
        }
    }
    if {[llength $block]} {
        lappend blocks $block
    }
    set text {}
    foreach block $blocks {
        if {[lindex $block 0] in $::emitted_lines} {
            continue
        }
        lappend ::emitted_lines {*}$block
        if {$command ni $::exceptions || [lindex $block end] != $line - 1} {
            set block [lrange $block 0 0]
        }
        foreach number $block {
            lappend text [string trim [lindex $::sdc_lines [expr {$number - 1}]]]
        }
    }
    return $text
}

proc wrapped {words} {
    set lines {}
    set line ""
    foreach word $words {
        # A long object list breaks inside its braces.
        if {[string length $word] > 100 && [regexp {^(\[\w+ (?:-\w+ )*)\{(.*)\}\]$} $word -> head list]} {
            set rows {}
            set row ""
            foreach item $list {
                if {$row ne "" && [string length $row] + [string length $item] > 96} {
                    lappend rows $row
                    set row $item
                } else {
                    set row [string trim "$row $item"]
                }
            }
            lappend rows $row
            set word "$head\{[join $rows "\n        "]\}\]"
        }
        if {$line eq ""} {
            set line $word
        } elseif {[string length $line] + [string length [lindex [split $word \n] 0]] > 110 && \
                [string index $word 0] in {- \[}} {
            lappend lines "$line \\"
            set line "    $word"
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

proc emit {command args} {
    set comments [labels [source_line] $command]
    if {[llength $comments]} {
        lappend ::output "" {*}$comments
    }
    set words [list $command]
    foreach arg $args {
        lappend words [quoted $arg]
    }
    lappend ::output [wrapped $words]
}

# Mean clock arrival, resolved
# A -max delay takes the late arrival at SS and a -min delay the early one at FF, so that setup at SS and hold
# at FF are timed as sign-off timed them. A clock generated on an inner pin keeps only the arrival beyond
# that pin, because the timer adds the arrival at the pin itself.
# With the tree built, at_mean_arrival also propagates every clock defined so far, which the committed SDC may
# not do itself.
proc at_mean_arrival {clock} {
    set ideal [lmap name $::clocks_defined {expr {$name in $::clocks_propagated ? [continue] : $name}}]
    if {$::role eq "emit" && [llength $ideal]} {
        lappend ::output "" "# Clocks propagated, as on the routed layout" \
            [wrapped [list set_propagated_clock [object_query get_clocks [join $ideal { }]]]]
        lappend ::clocks_propagated {*}$ideal
    }
    return [list -clock $clock -at_mean $clock]
}
proc mean_clock_arrival {args} {
    error "write_sdc: mean_clock_arrival has no standalone form"
}
proc arrival_of {level clock side} {
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set clocks [dict get $::arrival($level,$corner) clock]
    if {![dict exists $clocks $clock]} {
        error "write_sdc: no clock $clock in the $level's $corner arrival file"
    }
    set key [expr {$side eq "max" ? "late" : "early"}]
    set time [dict get $clocks $clock $key]
    if {$time eq ""} {
        return 0.0
    }
    return [expr {$time - [dict get $clocks $clock source_$key]}]
}

# Clock at a level's registers after its clock port, without the SDC's driving cell into that port
proc insertion_of {level clock side} {
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set key [expr {$side eq "max" ? "late" : "early"}]
    return [expr {[arrival_of $level $clock $side] - [dict get $::arrival($level,$corner) clock $clock entry_$key]}]
}

proc port_delay {direction arguments} {
    set clock ""
    set mean ""
    set sides {}
    set others {}
    set numbers {}
    set objects {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr i]] }
            -at_mean { set mean [lindex $arguments [incr i]] }
            -max - -min { lappend sides [string range $word 1 end] }
            -reference_pin { error "write_sdc: a reference pin has no standalone form" }
            default {
                if {[string is double -strict $word]} {
                    lappend numbers $word
                } elseif {[string index $word 0] eq "-"} {
                    lappend others $word
                } else {
                    lappend objects $word
                }
            }
        }
    }
    if {[llength $numbers] != 1 || [llength $objects] != 1} {
        error "write_sdc: unread set_${direction}_delay $arguments"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    return [dict create clock $clock mean $mean sides $sides others $others value [lindex $numbers 0] \
        objects [lindex $objects 0]]
}

proc delay_value {level direction delay side} {
    set value [dict get $delay value]
    if {[dict get $delay mean] eq ""} {
        return $value
    }
    set time [arrival_of $level [dict get $delay mean] $side]
    return [format %.3f [expr {$direction eq "input" ? $value + $time : $value - $time}]]
}

# Commands of the committed SDC
set top_commands {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_false_path set_max_delay set_min_delay set_multicycle_path set_load set_driving_cell set_timing_derate
    set_disable_timing set_clock_groups set_clock_latency set_input_transition set_max_transition set_max_fanout
    set_max_capacitance set_clock_transition group_path}
proc top_command {command args} {
    if {$command in {create_clock create_generated_clock}} {
        lappend ::clocks_defined [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    }
    if {$command eq "set_propagated_clock"} {
        set query [dict get $::queries [lindex $args end]]
        if {[lindex $query 0] eq "all_clocks"} {
            lappend ::clocks_propagated {*}$::clocks_defined
        } else {
            lappend ::clocks_propagated {*}[concat {*}[lrange $query 1 end]]
        }
    }
    if {$command eq "create_clock"} {
        set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        set ::periods($::role,[lindex $args [expr {[lsearch -exact $args -name] + 1}]]) $period
    }
    if {$::role eq "emit"} {
        emit $command {*}$args
    }
}
foreach command $top_commands {
    interp alias {} $command {} top_command $command
}
proc delay_command {direction args} {
    set delay [port_delay $direction $args]
    if {$::role eq "budget"} {
        if {[dict get $delay mean] eq "" || [dict get $delay mean] ne [dict get $delay clock]} {
            error "write_sdc: a tile budget not from the mean arrival of its own clock: $args"
        }
        lappend ::tile_delays [dict replace $delay direction $direction]
        return
    }
    foreach side [dict get $delay sides] {
        set words [list -clock [dict get $delay clock] -$side [delay_value $::level $direction $delay $side]]
        emit set_${direction}_delay {*}$words {*}[dict get $delay others] [dict get $delay objects]
    }
}
interp alias {} set_input_delay {} delay_command input
interp alias {} set_output_delay {} delay_command output

rename source tcl_source
proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
        error "write_sdc: the SDC sources $path"
    }
}
proc unknown {args} {
    error "write_sdc: no standalone form for '[lindex $args 0]'"
}

proc evaluate {level role path} {
    set ::level $level
    set ::role $role
    set ::sdc_file [file normalize $path]
    set file [open $path]
    set ::sdc_lines [split [read $file] \n]
    close $file
    set ::emitted_lines {}
    set ::clocks_defined {}
    set ::clocks_propagated {}
    unset -nocomplain ::env(SCAN_EN_FREE) ::env(WRITE_TIMING_VIEWS)
    set ::clock_tree_built 1
    uplevel #0 [list tcl_source $::sdc_file]
}

# The level's own constraints
evaluate $top_level emit $::env(HANDOFF_TOP_SDC)
set top_output $output
set output {}

# Tile budgets, in the top only
# They are read from the tile's committed SDC of the same mode, so the top's file carries whatever the tile
# is signed off with. The tile's clock must be a clock of the top with the same period.
set tile_delays {}
if {$top_level eq "cluster"} {
    evaluate tile budget $::env(HANDOFF_TILE_SDC)
    set tile_clocks [lmap key [array names periods budget,*] {string range $key 7 end}]
    if {[llength $tile_clocks] != 1} {
        puts stderr "write_sdc: the tile SDC defines [llength $tile_clocks] clocks"
        exit 1
    }
    set tile_clock [lindex $tile_clocks 0]
    set tile_period $periods(budget,$tile_clock)
    if {![info exists periods(emit,$tile_clock)] || $periods(emit,$tile_clock) != $tile_period} {
        puts stderr "write_sdc: the tile's clock $tile_clock ($tile_period ps) is not a clock of the top with that period"
        exit 1
    }
    foreach delay $tile_delays {
        if {[dict get $delay clock] ne $tile_clock} {
            puts stderr "write_sdc: a tile budget on clock [dict get $delay clock]"
            exit 1
        }
    }
}

# Tile ports a delay names, as compact pin patterns: a whole bus as NAME[*]
proc tile_ports {query} {
    set ports [dict get $::arrival(tile,slow) port]
    lassign [dict get $::queries $query] command
    set patterns [lrange [dict get $::queries $query] 1 end]
    set names {}
    dict for {name direction} $ports {
        switch -- $command {
            all_outputs { set hit [expr {$direction eq "output"}] }
            all_inputs { set hit [expr {$direction eq "input"}] }
            get_ports {
                set hit 0
                foreach pattern [concat {*}$patterns] {
                    if {[string match [string map {\[ \\[ \] \\]} $pattern] $name]} {
                        set hit 1
                    }
                }
            }
            default { error "write_sdc: tile ports from $command" }
        }
        if {$hit} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "write_sdc: $query names no tile port"
    }
    set buses {}
    dict for {name direction} $ports {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
        }
    }
    set compact {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            set missing 0
            foreach bit [dict get $buses $base] {
                incr missing [expr {$bit ni $names}]
            }
            if {!$missing} {
                if {"$base\[*\]" ni $compact} {
                    lappend compact "$base\[*\]"
                }
                continue
            }
        }
        lappend compact $name
    }
    return $compact
}

# Tile budgets
# In the top a tile input is an output delay of the tile's own share of the cycle (the period less the outside
# delay it is signed off with) and a tile output an input delay of it. A -min outside delay of -40 makes a
# -min share of 40, the time the tile holds its output after the clock. Both count from the mean clock arrival
# at the tile's registers, which in the top is the clock at its clk pin plus the tile's insertion beyond it.
set budget_lines {}
if {$top_level eq "cluster"} {
    set tiles {}
    dict for {name macro} [dict get $arrival(cluster,slow) macro] {
        if {[dict get $macro master] eq "gup_tile"} {
            lappend tiles $name
        }
    }
    set tiles [lsort -dictionary $tiles]
    if {![llength $tiles]} {
        puts stderr "write_sdc: no gup_tile in the top"
        exit 1
    }

    set tile_late [insertion_of tile $tile_clock max]
    set tile_early [insertion_of tile $tile_clock min]
    lappend budget_lines "" "# Tile budgets" \
        "# Outside delays of constraints/[file tail $::env(HANDOFF_TILE_SDC)] from the mean clock arrival at the tile's registers:"
    set shares {}
    foreach delay $tile_delays {
        set key [list [dict get $delay direction] [tile_ports [dict get $delay objects]]]
        foreach side [dict get $delay sides] {
            dict set shares $key $side [dict get $delay value]
        }
    }
    dict for {key sides} $shares {
        lassign $key direction ports
        set words [lmap side {max min} {
            expr {[dict exists $sides $side] ? "-$side [dict get $sides $side]" : [continue]}
        }]
        lappend budget_lines "#   $direction [join $ports { }]: [join $words {, }]"
    }
    lappend budget_lines \
        [format "# The tile's registers are clocked %.3f ps late at SS and %.3f ps early at FF after its clk pin" \
            $tile_late $tile_early] \
        "# (its sign-off's reference arrival less the driving cell into clk). In the top a tile input gets an output" \
        "# delay of the tile's own share (the period less the outside delay) and a tile output an input delay of it."

    foreach name $tiles {
        set pin_late [dict get $arrival(cluster,slow) macro $name late]
        set pin_early [dict get $arrival(cluster,fast) macro $name early]
        lappend budget_lines "" [format "# %s: clock at its clk pin %.3f ps late at SS, %.3f ps early at FF" \
            $name $pin_late $pin_early]
        foreach delay $tile_delays {
            set pins [lmap port [tile_ports [dict get $delay objects]] {string cat $name / $port}]
            foreach side [dict get $delay sides] {
                set outside [dict get $delay value]
                set mean [expr {$side eq "max" ? $pin_late + $tile_late : $pin_early + $tile_early}]
                set share [expr {$side eq "max" ? $tile_period - $outside : -$outside}]
                if {[dict get $delay direction] eq "input"} {
                    set command set_output_delay
                    set value [expr {$share - $mean}]
                } else {
                    set command set_input_delay
                    set value [expr {$share + $mean}]
                }
                lappend budget_lines [wrapped [list $command -clock $tile_clock -$side [format %.3f $value] \
                    "\[get_pins [quoted [join $pins { }]]\]"]]
            }
        }
    }
}

# Header
set resolved {}
dict for {clock times} [dict get $arrival($top_level,slow) clock] {
    set fast [dict get $arrival($top_level,fast) clock $clock]
    if {[dict get $times pin] eq ""} {
        lappend resolved "# $clock reaches no register, so its delays count from its edge as written."
    } else {
        lappend resolved [format "# %s: %.3f ps late at SS (%s), %.3f ps early at FF (%s)." $clock \
            [dict get $times late] [dict get $times pin] [dict get $fast early] [dict get $fast pin]]
    }
}
set design [dict get {tile gup_tile cluster gup_cluster} $top_level]
set sources "constraints/[file tail $::env(HANDOFF_TOP_SDC)]"
set title "# $design, $mode mode (times in ps, capacitance in fF)"
if {$top_level eq "cluster"} {
    append sources " and constraints/[file tail $::env(HANDOFF_TILE_SDC)]"
    set title "# $design, $mode mode, with the budgets of its tiles (times in ps, capacitance in fF)"
}
set header [list $title \
    "# Generated by scripts/handoff/write_sdc.tcl (make handoff) from" \
    "# $sources; do not edit." \
    "# Clock arrival from $::env(HANDOFF_LAYOUT)." \
    "#" \
    "# The committed constraints count port delays from the mean clock arrival at the registers. Here they count" \
    "# from the clock's edge at its port: a -max delay carries the late arrival at SS of the register nearest the" \
    "# mean, and a -min delay its early arrival at FF, so setup at SS and hold at FF are timed as at sign-off." \
    {*}$resolved \
    "" \
    "set_units -time ps -capacitance fF"]

set file [open $::env(HANDOFF_OUT) w]
puts $file [join [concat $header $top_output $budget_lines] \n]
close $file
