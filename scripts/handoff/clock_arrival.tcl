# Clock arrival behind the port budgets of a signed-off level, at one corner and in one mode
# Run through ORFS with the level's config (make handoff), which gives the corner's Liberty files.
# HANDOFF_CORNER=slow|fast HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT

foreach name {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_arrival: $name is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints as sign-off reads them
# The flow's config sets SCAN_EN_FREE, under which the SDC leaves scan_en free for hold repair. Sign-off
# holds it with case analysis, so the variable is dropped here.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(WRITE_TIMING_VIEWS)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Reference registers
# at_mean_arrival names, for each clock, the register nearest the mean arrival. Setup reads its late
# arrival and hold its early one, as a -reference_pin delay does. A clock generated on an inner pin already
# brings its arrival at that pin to a plain port delay, so that arrival is recorded too.
# A clock on a port also records its arrival at the port's loads, which is the delay of the SDC's driving
# cell. In the top the tile's clk pin is driven by the top's tree instead, so the tile's insertion from its
# pin is its reference arrival less this.
proc port_entry {port} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {![llength $loads]} {
        error "clock_arrival: no load on the net of port [get_full_name $port]"
    }
    set late ""
    set early ""
    foreach load $loads {
        set time [get_property $load arrival_max_rise]
        if {$late eq "" || $time > $late} {
            set late $time
        }
        set time [get_property $load arrival_min_rise]
        if {$early eq "" || $time < $early} {
            set early $time
        }
    }
    return [list $late $early]
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set keys [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $keys] > 1} {
        error "clock_arrival: $name has [llength $keys] reference registers"
    }
    if {![llength $keys]} {
        puts $out [list clock $name {} {} {} 0 0 0 0]
        continue
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock_arrival: $name stands on [llength $sources] pins"
    }
    set source [lindex $sources 0]
    if {[$source is_top_level_port]} {
        set source_times {0 0}
        set entry_times [port_entry $source]
    } else {
        set source_times [list [get_property $source arrival_max_rise] [get_property $source arrival_min_rise]]
        set entry_times {0 0}
    }
    puts $out [list clock $name [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] {*}$source_times {*}$entry_times]
}

# Hard macros of the level, with the clock at their clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm clk] eq "NULL"} {
        continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set name [file dirname [get_full_name $pin]]
    puts $out [list macro $name [$master getName] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
}

# Ports
foreach port [get_ports *] {
    puts $out [list port [get_full_name $port] [get_property $port direction]]
}
close $out
