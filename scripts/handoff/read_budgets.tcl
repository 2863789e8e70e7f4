# Top's own paths against the tile budgets of its standalone SDC, at one corner
# sta -no_init -no_splash -exit read_budgets.tcl, with BUDGET_NETLIST, BUDGET_SPEF, BUDGET_TILE_LIB, BUDGET_SDC
# (write_sdc.tcl's file of one mode), BUDGET_CORNER (slow for setup, fast for hold) and FLOW_HOME set.
# Prints the worst slack per wire class and tile port and ends with PASS or FAIL.

proc fail {text} {
    puts "read_budgets: FAIL $text"
    exit 1
}
proc note {text} {
    puts "read_budgets: $text"
}
foreach name {BUDGET_NETLIST BUDGET_SPEF BUDGET_TILE_LIB BUDGET_SDC BUDGET_CORNER FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {BUDGET_NETLIST BUDGET_SPEF BUDGET_TILE_LIB BUDGET_SDC} {
    if {![file readable $::env($name)]} {
        fail "no file $::env($name)"
    }
}
set corner $::env(BUDGET_CORNER)
if {$corner ni {slow fast}} {
    fail "corner $corner"
}
set process [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# Messages of a step
proc clean {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    set messages [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
    if {$failed} {
        lappend messages $result
    }
    if {[llength $messages]} {
        foreach line [lrange $messages 0 9] {
            puts "  $line"
        }
        fail "$what: [llength $messages] messages"
    }
}

# Kit cells, banks and the tile's view
# The kit's own Liberty warnings are not judged.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
            SEQ_${flavour}_${process}_nldm_220123.lib] {
        set path $platform/lib/NLDM/asap7sc7p5t_$name
        if {![file readable $path]} {
            fail "no kit Liberty $path"
        }
        sta::redirect_string_begin
        read_liberty $path
        sta::redirect_string_end
    }
}
sta::redirect_string_begin
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
sta::redirect_string_end
clean "tile view" {
    read_liberty $::env(BUDGET_TILE_LIB)
}

# Layout and constraints
clean "netlist" {
    read_verilog $::env(BUDGET_NETLIST)
    link_design gup_cluster
}
clean "parasitics" {
    read_spef $::env(BUDGET_SPEF)
}
set file [open $::env(BUDGET_SDC)]
set text [read $file]
close $file
if {![regexp {^# gup_cluster, (\w+) mode} $text -> mode]} {
    fail "$::env(BUDGET_SDC) is not a standalone SDC of gup_cluster"
}
if {[string first "\n# Tile budgets\n" $text] < 0} {
    fail "$::env(BUDGET_SDC) has no tile budgets"
}
clean "[file tail $::env(BUDGET_SDC)]" {
    read_sdc $::env(BUDGET_SDC)
}
note "gup_cluster $mode $process, $check, [file tail $::env(BUDGET_SDC)] on [file tail $::env(BUDGET_NETLIST)]"

# Tile pins
set tiles [get_cells -hierarchical -filter "ref_name == gup_tile"]
if {![llength $tiles]} {
    fail "no gup_tile in the netlist"
}
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin lib_pin_name] in {clk VDD VSS}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

proc kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    return [expr {$cell in $::tile_names ? "tile" : "station"}]
}
proc port_group {pin} {
    return [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]}]
}

# Worst path end per wire class and tile port
# A class is named by the ends of its wire: a top port, a tile, or a station register (any register of the
# top). The worst of each endpoint is taken, which at a tile input can be the view's own check.
proc worst_ends {pins direction} {
    set option [expr {$direction eq "to" ? "-to" : "-from"}]
    set count [expr {$direction eq "to" ? [llength $pins] : 100000}]
    set ends [find_timing_paths -path_delay $::side $option $pins -group_path_count $count -endpoint_path_count 1]
    set found {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set class "[kind $start] to [kind $stop]"
        if {$::budgets_alone && [kind $stop] eq "tile" && ![$end is_output_delay]} {
            lappend ::foreign "[get_full_name $start] to [get_full_name $stop]"
        }
        set pin [expr {$direction eq "to" ? $stop : $start}]
        set key [list $class [port_group $pin]]
        set slack [get_property $end slack]
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
            dict set found $key [list $slack [get_full_name $start] [get_full_name $stop]]
        }
    }
    return $found
}
proc merged {found} {
    set merged {}
    foreach part $found {
        dict for {key value} $part {
            if {![dict exists $merged $key] || [lindex $value 0] < [lindex [dict get $merged $key] 0]} {
                dict set merged $key $value
            }
        }
    }
    return $merged
}

set budgets_alone 0
set as_read [merged [list [worst_ends $tile_inputs to] [worst_ends $tile_outputs from]]]

# Budgets alone
# The view's checks at the tile inputs are disabled, so that a tile input is timed only against its output
# delay. Its clock-to-output arcs stay, because they give the slew at a tile output that launches from its
# input delay. Without them the tile outputs of top run 11 read up to 22 ps better at SS.
foreach port [lsort -unique [lmap pin $tile_inputs {get_property $pin lib_pin_name}]] {
    set_disable_timing -from clk -to $port $tiles
}
set budgets_alone 1
set foreign {}
set budgets [merged [list [worst_ends $tile_inputs to] [worst_ends $tile_outputs from]]]
if {[llength $foreign]} {
    foreach path [lrange $foreign 0 9] {
        puts "  $path"
    }
    fail "[llength $foreign] paths end at a tile input other than at its budget"
}

# Every tile pin budgeted on both sides, and every tile port timed unless case analysis holds it
# The budget commands are evaluated in an interpreter of their own, which records their pins.
set recorder [interp create -safe]
interp eval $recorder {
    set budgeted {}
    proc get_pins {patterns} {
        return [list pins $patterns]
    }
    proc record {command args} {
        lassign [lindex $args end] - patterns
        set side [expr {"-max" in $args ? "max" : "min"}]
        lappend ::budgeted [list $command $side $patterns]
    }
    interp alias {} set_input_delay {} record input
    interp alias {} set_output_delay {} record output
}
interp eval $recorder [string range $text [string first "\n# Tile budgets\n" $text] end]
set budgeted {}
foreach entry [interp eval $recorder {set budgeted}] {
    lassign $entry command side patterns
    foreach pin [get_pins $patterns] {
        dict set budgeted [get_full_name $pin] $command $side 1
    }
}
interp delete $recorder
set unbudgeted {}
foreach pin [concat $tile_inputs $tile_outputs] {
    set command [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
    foreach side {max min} {
        if {![dict exists $budgeted [get_full_name $pin] $command $side]} {
            lappend unbudgeted "[get_full_name $pin] $side"
        }
    }
}
if {[llength $unbudgeted]} {
    fail "[llength $unbudgeted] tile pin sides with no budget: [lrange $unbudgeted 0 4]"
}
set timed {}
foreach key [dict keys $budgets] {
    dict set timed [lindex $key 1] 1
}
set missing {}
foreach pin [concat $tile_inputs $tile_outputs] {
    set group [port_group $pin]
    if {![dict exists $timed $group] && [sta::pin_sim_logic_value $pin] ni {0 1} && $group ni $missing} {
        lappend missing $group
    }
}
if {[llength $missing]} {
    fail "tile ports with no budget path: [join $missing {, }]"
}

# Figures
set classes {{station to tile} {tile to station} {port to tile} {tile to port} {tile to tile}}
set failed {}
foreach key [lsort -unique [concat [dict keys $as_read] [dict keys $budgets]]] {
    if {[lindex $key 0] ni $classes} {
        lappend failed "[lindex $key 0] [lindex $key 1] (unknown class)"
    }
}
puts [format "%-16s %-12s %12s %12s   %s" class port "budget (ps)" "as read (ps)" "worst budget path"]
foreach class $classes {
    set worst ""
    foreach key [lsort [dict keys $budgets]] {
        if {[lindex $key 0] ne $class} {
            continue
        }
        lassign [dict get $budgets $key] slack start stop
        set read [expr {[dict exists $as_read $key] ? [format %.1f [lindex [dict get $as_read $key] 0]] : "-"}]
        puts [format "%-16s %-12s %12.1f %12s   %s to %s" $class [lindex $key 1] $slack $read $start $stop]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0 || ($read ne "-" && $read < 0)} {
            lappend failed "$class [lindex $key 1]"
        }
    }
    if {$worst eq ""} {
        lappend failed "$class (no path)"
        continue
    }
    note [format "%s %s %s %s: worst budget slack %.1f ps" $mode $process $check $class $worst]
}
if {[llength $failed]} {
    fail "$mode $process $check: [join $failed {, }]"
}
note "PASS $mode $process $check"
