# Slew and capacitance at every port of one level, at SS, on its sign-off run's netlist and parasitics
# Run through scripts/port_electrical.py, which takes the driver and load from the level's sign-off configuration.

proc fail {message} {
    puts "port_electrical: FAIL, $message"
    exit 1
}

foreach name {LEVEL RUN_DIR SDC DRIVER LOAD_FF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set driver $::env(DRIVER)
set load $::env(LOAD_FF)
switch $level {
    tile { set inputs [list $::env(RUN_DIR)/layout/final.v $::env(RUN_DIR)/parasitics/SS.spef] }
    cluster {
        if {![info exists ::env(TILE_DIR)]} {
            fail "TILE_DIR is not set"
        }
        set inputs [list $::env(RUN_DIR)/layout/final.v $::env(RUN_DIR)/parasitics/SS.spef \
            $::env(TILE_DIR)/layout/final.v $::env(TILE_DIR)/parasitics/SS.spef]
    }
    default { fail "level $level" }
}
lappend inputs $::env(SDC)
foreach path $inputs {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}
sta::set_thread_count 2
suppress_msg 1212

# Cells and the SRAM at SS
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                      SEQ_${flavour}_SS_nldm_220123.lib] {
        set lib $platform/lib/NLDM/asap7sc7p5t_$name
        if {![file exists $lib]} {
            fail "$lib does not exist"
        }
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# Netlists and parasitics
if {$level eq "tile"} {
    read_verilog [lindex $inputs 0]
    link_design gup_tile
    read_spef [lindex $inputs 1]
} else {
    read_verilog [lindex $inputs 2]
    read_verilog [lindex $inputs 0]
    link_design gup_cluster
    read_spef [lindex $inputs 1]
    set tiles [get_cells -hierarchical -filter "ref_name == gup_tile"]
    if {[llength $tiles] == 0} {
        fail "no gup_tile instance in the top"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] [lindex $inputs 3]
    }
}

# Constraints, then the locked boundary
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set lib_driver [get_lib_cells */$driver]
if {[llength $lib_driver] == 0} {
    fail "driver $driver is not in the libraries"
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

# SDC slew limit
# The timer keeps no query for set_max_transition, so the constraints are written back and read. The smallest
# limit found is held at every port.
close [file tempfile written port_electrical.sdc]
write_sdc -no_timestamp $written
set sdc_slew ""
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {[regexp {^set_max_transition\s+(\S+)\s+(.*)$} $line -> value objects]} {
        if {![regexp {current_design|get_ports} $objects] || [regexp {clock_path|data_path|get_clocks} $objects]} {
            fail "set_max_transition on $objects is not read by this check"
        }
        if {$sdc_slew eq "" || $value < $sdc_slew} {
            set sdc_slew $value
        }
    }
}
close $stream
file delete $written
if {[info exists ::env(MAX_SLEW_PS)] && ($sdc_slew eq "" || $::env(MAX_SLEW_PS) < $sdc_slew)} {
    set sdc_slew $::env(MAX_SLEW_PS)
}

# Liberty limits
# Read from the files, because the timer keeps a pin's max_transition and max_capacitance out of reach from Tcl.
# Values are turned into ps and fF, and a pin without a limit of its own takes the library's default.
proc liberty_text {path} {
    global liberty_cache
    if {![info exists liberty_cache($path)]} {
        set stream [open $path rb]
        set data [read $stream]
        close $stream
        if {[string match *.gz $path]} {
            set data [zlib gunzip $data]
        }
        set liberty_cache($path) $data
    }
    return $liberty_cache($path)
}

proc group_end {text start} {
    set depth 0
    set at $start
    while {[regexp -indices -start $at {[{}]} $text match]} {
        set at [lindex $match 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return $at
        }
        incr at
    }
    return -1
}

# Attributes of a group itself, without those of the groups inside it
proc own_attribute {text start end name} {
    set depth 0
    set at $start
    set own ""
    while {$at < $end && [regexp -indices -start $at {[{}]} $text match]} {
        set brace [lindex $match 0]
        if {$depth == 1} {
            append own [string range $text $at [expr {$brace - 1}]]
        }
        incr depth [expr {[string index $text $brace] eq "\{" ? 1 : -1}]
        set at [expr {$brace + 1}]
    }
    if {[regexp "(?:^|\[;\\s\])$name\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $own -> value]} {
        return $value
    }
    return ""
}

proc liberty_limits {lib_cell pin_name} {
    global limit_cache
    set key [get_full_name $lib_cell]/$pin_name
    if {[info exists limit_cache($key)]} {
        return $limit_cache($key)
    }
    set path [get_property $lib_cell filename]
    set text [liberty_text $path]
    set cell [get_name $lib_cell]

    set time_scale ""
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
        set time_scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    }
    set cap_scale ""
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)} $text -> number unit]} {
        set cap_scale [expr {$number * ($unit eq "pf" ? 1000.0 : 1.0)}]
    }
    if {$time_scale eq "" || $cap_scale eq ""} {
        fail "no time or capacitance unit in $path"
    }

    if {![regexp -indices "\\ycell\\s*\\(\\s*\"?[regsub -all {\W} $cell {\\&}]\"?\\s*\\)\\s*\\x7b" $text found]} {
        fail "cell $cell not found in $path"
    }
    set cell_start [lindex $found 1]
    set cell_end [group_end $text $cell_start]
    set pattern [regsub -all {\W} $pin_name {\\&}]
    set bus [regsub -all {\W} [regsub {\[[0-9]+\]$} $pin_name {}] {\\&}]
    set group_start ""
    foreach kind [list "pin\\s*\\(\\s*\"?$pattern\"?\\s*\\)" "bus\\s*\\(\\s*\"?$bus\"?\\s*\\)"] {
        if {[regexp -indices -start $cell_start "\\y$kind\\s*\\x7b" $text found] && [lindex $found 0] < $cell_end} {
            set group_start [lindex $found 1]
            break
        }
    }
    if {$group_start eq ""} {
        fail "pin $cell/$pin_name not found in $path"
    }
    set group_end [group_end $text $group_start]

    regexp -indices {\ycell\s*\(} $text first_cell
    set header [string range $text 0 [lindex $first_cell 0]]
    set limits {}
    foreach {attribute default scale} [list max_transition default_max_transition $time_scale \
                                           max_capacitance default_max_capacitance $cap_scale] {
        set value [own_attribute $text $group_start $group_end $attribute]
        if {$value eq "" && [regexp "\\y$default\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $header -> number]} {
            set value $number
        }
        lappend limits [expr {$value eq "" ? "" : $value * $scale}]
    }
    set limit_cache($key) $limits
    return $limits
}

set driver_limits [liberty_limits $lib_driver Y]

# Worst slew and capacitance on each port's net
proc pin_slew {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {[$vertex slew $edge max] * 1e12}]
            if {$worst eq "" || $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

set scene [lindex [get_scenes *] 0]
set rows {}
set untimed {}
set tied_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set net [[$pin term] net]
    if {$net eq "NULL"} {
        lappend untimed "$name has no net"
        continue
    }
    set pins {}
    set drivers {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port]} {
            if {[sta::pin_direction $other] eq "input"} {
                lappend drivers $other
            }
            lappend pins $other
        } elseif {[$other is_leaf]} {
            if {[$other is_driver]} {
                lappend drivers $other
            }
            lappend pins $other
        }
    }
    $iterator finish
    if {[llength $drivers] != 1} {
        lappend untimed "$name has [llength $drivers] drivers"
        continue
    }
    set source [lindex $drivers 0]

    if {[$source is_top_level_port]} {
        set source_name "$driver (driving cell)"
        lassign $driver_limits liberty_slew liberty_cap
    } else {
        set lib_port [$source liberty_port]
        if {$lib_port eq "NULL"} {
            lappend untimed "$name is driven by [get_full_name $source], which has no Liberty view"
            continue
        }

        # A driver with no arc into it is a tie cell, whose port never switches and which has no limits
        set arcs [[lindex [$source vertices] 0] in_edge_iterator]
        set tied [expr {![$arcs has_next]}]
        $arcs finish
        if {$tied} {
            lappend tied_ports $name
            continue
        }

        set source_name "[get_full_name $source] ([get_name [$lib_port cell]])"
        lassign [liberty_limits [$lib_port cell] [get_name $lib_port]] liberty_slew liberty_cap
    }
    set slew_limit $liberty_slew
    if {$sdc_slew ne "" && ($slew_limit eq "" || $sdc_slew < $slew_limit)} {
        set slew_limit $sdc_slew
    }
    if {$slew_limit eq "" || $liberty_cap eq ""} {
        lappend untimed "$name has no slew or capacitance limit"
        continue
    }

    # An unread input has no wire
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire <= 0 && [llength $pins] > 1} {
        lappend untimed "$name has no parasitics on its net"
        continue
    }
    set cap [expr {[$net capacitance $scene max] * 1e15}]
    set slew ""
    set slew_pin ""
    foreach other $pins {
        set value [pin_slew $other]
        if {$value ne "" && ($slew eq "" || $value > $slew)} {
            set slew $value
            set slew_pin [get_full_name $other]
        }
    }
    if {$slew eq "" || $slew <= 0} {
        lappend untimed "$name has no slew"
        continue
    }
    lappend rows [list $name $slew $slew_limit $slew_pin $cap $liberty_cap $source_name]
}

# Verdict
set failed 0
foreach line $untimed {
    puts "port_electrical: cannot time $line"
    set failed 1
}
if {[llength $rows] == 0} {
    fail "no port timed"
}
set worst_slew ""
set worst_cap ""
set over 0
foreach row $rows {
    lassign $row name slew slew_limit slew_pin cap cap_limit source_name
    if {$slew > $slew_limit || $cap > $cap_limit} {
        puts [format "port_electrical: %s slew %.1f ps at %s (limit %.1f), capacitance %.2f fF (limit %.2f), driver %s" \
            $name $slew $slew_pin $slew_limit $cap $cap_limit $source_name]
        incr over
        set failed 1
    }
    if {$worst_slew eq "" || $slew - $slew_limit > [lindex $worst_slew 1] - [lindex $worst_slew 2]} {
        set worst_slew $row
    }
    if {$worst_cap eq "" || $cap - $cap_limit > [lindex $worst_cap 4] - [lindex $worst_cap 5]} {
        set worst_cap $row
    }
}
if {[llength $tied_ports]} {
    puts "port_electrical: tied low or high, not judged: [join $tied_ports { }]"
}
set slew_source [expr {$sdc_slew eq "" ? "Liberty, none in the SDC" : "SDC [format %g $sdc_slew] ps and Liberty"}]
puts [format "port_electrical: %s SS, %d ports (%d tied, %d over), driver %s, load %s fF, slew limits from %s: worst slew %.1f ps at %s (limit %.1f), worst capacitance %.2f fF at %s (limit %.2f), %s" \
    $level [expr {[llength $rows] + [llength $untimed] + [llength $tied_ports]}] [llength $tied_ports] $over \
    $driver $load $slew_source [lindex $worst_slew 1] [lindex $worst_slew 3] [lindex $worst_slew 2] \
    [lindex $worst_cap 4] [lindex $worst_cap 0] [lindex $worst_cap 5] [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
