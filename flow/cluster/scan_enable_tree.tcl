# Scan enable tree, sourced by place_repair.tcl after legalization

# Design repair at global placement buffers scan_en along its Steiner tree, one buffer for each 40 loads or
# so, each driving the next: a chain of 36 stages and 5.1 ns at SS in top run 10's placement, because the
# flow gives the enable no setup to repair (cluster_func.sdc). The chain is taken out here and a tree is built
# from the port by region. Its cells and nets are set dont_touch, so that later repair neither rebuilds nor
# resizes it.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable tree: no scan_en port net"
}
set port_net [$port getNet]

# Chain removed
set chain {}
set sinks {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            if {$net eq $port_net} {
                error "scan enable tree: scan_en is also driven by [[$iterm getInst] getName]"
            }
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            error "scan enable tree: inverter [$inst getName] on scan_en"
        }
        if {[string match BUF* $master]} {
            lappend chain $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
set scan_pins 0
foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        incr scan_pins
    }
    $iterm disconnect
}
foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $chain] buffers removed, [llength $sinks] loads ($scan_pins scan enables)"

# Bisection by region
# A group is split at its median across its longer side until it has at most size members and its box's
# half perimeter is at most span. Each member is a list of x, y and an object.
proc scan_enable_split {members size span} {
    set xs [lsort -integer [lmap member $members {lindex $member 0}]]
    set ys [lsort -integer [lmap member $members {lindex $member 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $members] == 1 || ([llength $members] <= $size && $width + $height <= $span)} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    set half [expr {[llength $members] / 2}]
    return [concat [scan_enable_split [lrange $members 0 [expr {$half - 1}]] $size $span] \
        [scan_enable_split [lrange $members $half end] $size $span]]
}

# One buffer for each group, on the member nearest the group's centre, so that it starts on a row and
# outside the macros. Legalization moves it to a free site.
proc scan_enable_level {block members size span master prefix} {
    set drivers {}
    set index 0
    foreach group [scan_enable_split $members $size $span] {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set best_distance 1e18
        foreach member $group {
            lassign $member x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_x $x
                set best_y $y
            }
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            [lindex $member 2] connect $net
        }
        $buffer setLocation [expr {int($best_x)}] [expr {int($best_y)}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [expr {int($best_x)}] [expr {int($best_y)}] [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

# Leaves
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set members {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend members [list $x $y $iterm]
}
# A leaf spans at most 60 um, so that no leaf net reaches across a tile: one that spanned two channels read
# 227 ps of slew at SS.
set leaf_size 32
set leaf_span [expr {60 * [$block getDbUnitsPerMicron]}]
set members [scan_enable_level $block $members $leaf_size $leaf_span $buffer_master scan_en_leaf]
puts "scan enable tree: [llength $members] leaves of at most $leaf_size loads"

# Branches up to the root
set branch_size 8
set level 1
while {[llength $members] > 1} {
    set members [scan_enable_level $block $members $branch_size inf $buffer_master scan_en_branch$level]
    puts "scan enable tree: level $level, [llength $members] buffers"
    incr level
}

# Root at the port
# The last level has one buffer, which is moved next to the pin, so that the port net is short.
set root [[lindex $members 0 2] getInst]
set pin_box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
[$root findITerm A] connect $port_net

# Repeaters
# A branch can span 400 um, and unrepeated that read 1.2 ns and 2.6 ns of slew at SS in the placement's
# estimate. Every branch longer than the step gets a line of repeaters, each on the standard cell nearest
# its point on the straight line, which lies in a channel. Snapped to scan flops only, two repeaters stood
# 185 um apart (258 ps of slew at SS).
set step_um 60
set step [expr {$step_um * [$block getDbUnitsPerMicron]}]
set spots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        lappend spots [$inst getLocation]
    }
}
set repeaters 0
foreach driver [$block getInsts] {
    if {![string match scan_en_branch* [$driver getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set net [[$driver findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        set count [expr {int(ceil($length / double($step))) - 1}]
        if {$count < 1} {
            continue
        }
        $load disconnect
        set previous $net
        for {set k 1} {$k <= $count} {incr k} {
            set x [expr {$driver_x + ($load_x - $driver_x) * $k / ($count + 1.0)}]
            set y [expr {$driver_y + ($load_y - $driver_y) * $k / ($count + 1.0)}]
            set best_distance 1e18
            foreach spot $spots {
                set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $spot
                }
            }
            set repeater [odb::dbInst_create $block $buffer_master scan_en_repeater_$repeaters]
            set repeater_net [odb::dbNet_create $block scan_en_repeater_net_$repeaters]
            [$repeater findITerm A] connect $previous
            [$repeater findITerm Y] connect $repeater_net
            $repeater setLocation {*}$best
            $repeater setPlacementStatus PLACED
            set previous $repeater_net
            incr repeaters
        }
        $load connect $previous
    }
}
puts "scan enable tree: $repeaters repeaters at a step of $step_um um"

# Supplies of the new cells
# global_connect skips dont_touch cells, so the later rounds' calls would leave the tree's VDD and VSS pins
# on no net (488 cells in top run 12, which sign-off's grid check found).
global_connect

# Kept from repair
# ODB refuses a connection to a dont_touch cell, so the marks are set once the tree stands.
$port_net setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

detailed_placement
estimate_parasitics -placement
