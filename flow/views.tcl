# Timing and abstract views of a hardened level, one corner a session

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
# A level with macros lists the corner's cells and macro views together
if {[info exists ::env([string toupper $corner]_LIB_FILES)]} {
    set libraries [string toupper $corner]_LIB_FILES
}
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed stage without a SPEF of its own (the tile's final stage) is extracted here with the kit's rules,
# as sign-off extracts it. A placement estimate of a routed layout left the tile's view 16 ps optimistic.
# The SPEF must be in place before the SDC measures the tree's mean arrival, and it is read again after the
# SDC, because the SDC's set_load is timed wrongly until then.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
set routed [string match {[56]_*} $::env(VIEW_STAGE)]
if {![file exists $spef] && $routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(OBJECTS_DIR)/views_$corner.spef
    write_spef $spef
}
set extracted [file exists $spef]
if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Constraints without a driving cell
# write_timing_model would count the clock port's driver into every arc.
set ::env(WRITE_TIMING_VIEWS) 1
if {[string match {[4-6]_*} $::env(VIEW_STAGE)]} {
    set ::clock_tree_built 1
}
source $::env(GUP_SDC)
if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The flow's SDC cuts the setup paths of scan_en in func mode, but shift gives the enable a budget, so the
# view keeps its setup check.
if {[info exists ::env(SCAN_EN_FREE)]} {
    unset_path_exceptions -setup -from [get_ports scan_en]
}

# The generated clocks keep the latency from clk that they are propagated with.
set_clock_latency -source 0 [get_clocks -filter "is_generated == false"]

# Port checks with derates
# write_timing_model sets the SDC's derates aside and keeps the late margin for both checks. A timer derates
# a view's delay arcs but not its checks, so every setup and hold value is measured here with the derates in
# place. It is the port's slack at zero input delay, without uncertainty, against the clock's period. This
# also keeps a set_max_delay -ignore_clock_latency of the SDC, which the model turns into a check against
# the clock's latency.
set_clock_uncertainty 0 [all_clocks]

# Clock edge at the pin
# The tree's first stage is measured with the edge of the SDC's driver, as a chip drives the pin, and the
# driver's own delay is taken off again: with an ideal edge the outputs came out 5 ps early. The driver's
# delay is the arrival at the clock net's nearest load, because the wire beyond it (14 ps at SS to the top's
# tree root) is the block's and stays in the arcs.
proc clock_driver {side} {
    set arrivals {}
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [get_property $pin arrival_${side}_rise]
        }
    }
    return [tcl::mathfunc::min {*}$arrivals]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Data inputs behind the driver
# The top's input wires run far from the pins, and the driver's slow edge there left its setup checks up to
# 11 ps optimistic. build.sh sets VIEW_INPUT_DRIVERS for the top. The tile's views, which the top's flow
# reads, are written without it, so that they stay as they were handed to the top.
if {[info exists ::env(VIEW_INPUT_DRIVERS)] && $::env(VIEW_INPUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set early [clock_driver min]
set late [clock_driver max]
set checks {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {side role} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 \
                    -endpoint_path_count 1] {
                if {[get_property $path endpoint_clock] in {"" NULL}} {
                    continue
                }
                # A port with a budget against a divided clock is checked at that clock's next edge.
                set period [get_property [get_property $path startpoint_clock] period]
                set start [get_property [lindex [get_property $path points] 0] arrival]
                set slack [expr {[get_property $path slack] + ($side eq "max" ? $start : -$start)}]
                set margin [expr {$side eq "max" ? $period - $slack + $early : -$slack - $late}]
                if {$worst eq "" || $margin > $worst} {
                    set worst $margin
                }
            }
            if {$worst ne ""} {
                dict set checks $name $role $edge $worst
            }
        }
    }
}

# Output delays
# The model's delay tables start from the latest arrival without the port's load and take the driver's own
# delay for the load on top of it, which left the tile's outputs 10 ps early. Each table is moved so that
# it gives, at the SDC's 10 fF and the pin's own wire, the arrival measured on the netlist with that load,
# without derates as the model's are. The fast view serves hold and takes the earliest arrival, the others
# the latest.
unset_timing_derate
set load 10.0
set_load $load [all_outputs]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set driver [clock_driver $side]
set arrivals {}
set slews {}
foreach port [all_outputs] {
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
        if {$path ne "" && [get_property $path startpoint_clock] ni {"" NULL}} {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            dict set arrivals [get_full_name $port] $edge [expr {$arrival - $driver}]
            dict set slews [get_full_name $port] $edge [get_property $port slew_${side}_$edge]
        }
    }
}

# Model
# A level whose config reads macro views from VIEWS_DIR writes its own elsewhere.
set out $::env(VIEWS_DIR)
if {[info exists ::env(VIEWS_OUT)]} {
    set out $::env(VIEWS_OUT)
}
set lib $out/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}

# Forwarded clocks
# write_timing_model knows only clocks that enter at a port. A port that a generated clock stands on gets an
# arc from clk with the arrival of its own edges instead, so that a chip's generated clock on the pin takes
# its latency from the view.
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] eq ""} {
            continue
        }
        set name [get_full_name $source]
        set bterm [[ord::get_db_block] findBTerm $name]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                # Its fall follows the clk edge half a period after its rise.
                set offset [dict create rise 0.0 fall [expr {[get_property $clock period] / 2}]]
                foreach edge {rise fall} {
                    dict set arrivals $name $edge \
                        [expr {[get_property $pin arrival_${side}_$edge] - [dict get $offset $edge] - $driver}]
                    dict set slews $name $edge [get_property [get_ports $name] slew_${side}_$edge]
                }
                lappend forwarded $name
            }
        }
    }
}

# Value of a delay table at the load
proc at_load {axis values load} {
    foreach low [lrange $axis 0 end-1] high [lrange $axis 1 end] \
            first [lrange $values 0 end-1] second [lrange $values 1 end] {
        if {$load <= $high} {
            break
        }
    }
    return [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
}

# Footprint and supply pins
# write_timing_model gives the cells' area and lists the supply pins as signal inputs.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set footprint [expr {double([$die dx]) * [$die dy] / $units / $units}]
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    }
}

# Rewrite of the model
set file [open $lib]
set lines [split [read -nonewline $file] \n]
close $file

# Pins that the model gave no arc, and forwarded clocks, whose arcs are replaced
set modelled {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line] && $pin ni $forwarded} {
        dict set modelled $pin 1
    }
}
proc arcs {indent pin} {
    global checks arrivals slews
    set groups {}
    if {[dict exists $checks $pin]} {
        foreach {role type} {hold hold_rising setup setup_rising} {
            if {![dict exists $checks $pin $role]} {
                continue
            }
            lappend groups "timing() \{" "  related_pin : \"clk\";" "  timing_type : $type;"
            foreach edge {rise fall} {
                if {[dict exists $checks $pin $role $edge]} {
                    lappend groups "  ${edge}_constraint(scalar) \{" \
                        [format {    values("%.5f");} [dict get $checks $pin $role $edge]] "  \}"
                }
            }
            lappend groups "\}"
        }
    }
    if {[dict exists $arrivals $pin]} {
        lappend groups "timing() \{" "  related_pin : \"clk\";" "  timing_type : rising_edge;"
        foreach edge {rise fall} {
            if {[dict exists $arrivals $pin $edge]} {
                lappend groups "  cell_${edge}(scalar) \{" \
                    [format {    values("%.5f");} [dict get $arrivals $pin $edge]] "  \}" \
                    "  ${edge}_transition(scalar) \{" [format {    values("%.5f");} [dict get $slews $pin $edge]] "  \}"
            }
        }
        lappend groups "\}"
    }
    return [lmap group $groups {string cat $indent $group}]
}
set text {}
set pin ""
set type ""
set skip 0
set depth 0
foreach line $lines {
    if {$skip} {
        set skip [expr {![regexp {^\s*\}\s*$} $line]}]
        continue
    }
    if {$depth || ([regexp {^\s*timing\(\)} $line] && $pin in $forwarded)} {
        incr depth [regexp -all {\{} $line]
        incr depth [expr {-[regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^(\s*)nom_voltage\s*:\s*([\d.]+);} $line -> indent voltage]} {
        lappend text $line "" "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
        continue
    }
    if {[regexp {^(\s*)area\s*:} $line -> indent]} {
        lappend text [format "%sarea : %.4f;" $indent $footprint]
        continue
    }
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin] && [dict exists $supplies $pin]} {
        set voltage [expr {[dict get $supplies $pin] eq "primary_power" ? "VDD" : "VSS"}]
        lappend text "${indent}pg_pin(\"$pin\") \{" "$indent  voltage_name : $voltage;" \
            "$indent  pg_type : [dict get $supplies $pin];" "$indent\}"
        set skip 1
        continue
    }
    if {[regexp {^(\s*)capacitance : ([\d.]+);} $line -> indent wire] && $pin ne "" && \
            ![dict exists $modelled $pin] && ([dict exists $checks $pin] || [dict exists $arrivals $pin])} {
        lappend text $line {*}[arcs $indent $pin]
        continue
    }
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(} $line -> - edge]} {
        set role [dict get {setup_rising setup hold_rising hold recovery_rising setup removal_rising hold} $type]
        set value ""
        if {[dict exists $checks $pin $role $edge]} {
            set value [dict get $checks $pin $role $edge]
        }
    }
    if {[regexp {^(\s*)values\("([-\d.]+)"\);} $line -> indent old] && [info exists value]} {
        if {$value eq ""} {
            error "views: no $role path from $pin ($edge) for its check arc"
        }
        set line [format {%svalues("%.5f");} $indent $value]
        unset value
    }
    if {[regexp {^(\s*)cell_(rise|fall)\(} $line -> - edge] && $type eq "rising_edge"} {
        set table $edge
        set axis {}
    }
    if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
        set axis [lmap value [split $axis ,] {string trim $value}]
    }
    if {[regexp {^(\s*)values\("([-\d.,]+)"\);} $line -> indent old] && [info exists table]} {
        if {![dict exists $arrivals $pin $table]} {
            error "views: no $side path to $pin ($table) for its delay arc"
        }
        set values [split $old ,]
        set at [expr {[llength $axis] ? [at_load $axis $values [expr {$load + $wire}]] : [lindex $values 0]}]
        set shift [expr {[dict get $arrivals $pin $table] - $at}]
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
        unset table
    }
    lappend text $line
}
set file [open $lib w]
puts $file [join $text \n]
close $file
