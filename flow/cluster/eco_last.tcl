# Last fixes on the routed top (third ECO round, E3), routed incrementally
#
# Sign-off checks of top run 6 on the second round's database (E2) found three faults that need no full
# round, which would route every wire again and move hold by up to 30 ps:
# - port register skew 175.9 ps at SS (105 of 998 port registers over 55.6 ps): the tree builder hung leaf
#   buffers of the channel below the tiles (clkbuf_leaf_603_clk_regs and its neighbours) on a level net
#   320 um away, through two BUFx24 repeaters that the flow's clock net repair added, so the drain_data
#   registers on them are clocked 176 ps after the mean;
# - clock pin slew 70.1 ps at TT (60 ps) at u_xbar/fifo_data[0][16], 79 um from its leaf buffer;
# - slew at SS on two pins (387.9 and 351.0 ps) behind BUFx2 drivers whose nets E2's route lengthened.
# The u_pass stage-1 leaves at the top edge are late in the same way, behind one repeater from a level net
# 95 um away. In run 7 the tree step had put those leaves behind level buffers of their own at the top edge
# (far buffers, or a level buffer moved 126 um from its driver), and they stayed 35 to 52 ps late; the
# drain_data leaves at the bottom edge hung again behind repeaters from level nets 170 um above them.
# This round hangs each port register whose clock arrives more than 30 ps from the mean on the
# nearest leaf buffer within 25 um whose output is within 20 ps of the mean; hangs each late leaf of port
# registers that sits behind such repeaters, far buffers or a level buffer more than 100 um from its own
# driver on the level net above them, if that net's driver is at most 150 um away (run 7's top-edge leaves:
# 119 to 138 um); hangs each late leaf still left on the nearest level net within 60 um whose predicted
# arrival lies near the mean (run 7's bottom-edge leaves: 8 to 35 um); removes
# the repeaters and buffers left without a load; gives the port registers still late a leaf buffer of their own for each
# nearest level net (at most 70 um) of the leaves near the mean; hangs each register more than 45 um from its leaf on the
# nearest leaf within 40 um whose output arrives within 40 ps of its own, gives each driver of a pin over the slew
# limit at SS the LVT cell of the same size or, if that is not enough, the smallest larger LVT cell that
# meets it, and repairs setup and hold with both corners loaded. Only the nets on changed pins lose their
# wires; the detailed router connects them among the routed rest.
#
# The stage reads the second round's database and the parasitics that the second round extracted from it
# (copied to 5_5_eco2.odb and 5_5_eco2.spef by the make rule) and writes 5_6_eco3_groute.odb, which
# flow/cluster/eco_route.tcl routes into 5_route.odb for the next round.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $results/5_5_eco2.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracting here would drop the router's patches from the wires, and the database is written again below
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco2.spef
    }
}
read_parasitics
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(GUP_SDC)
read_parasitics

proc report_corners {label} {
    puts [format "eco3: %s: setup %.1f ps at SS, hold %.1f ps at FF, hold %.1f ps at SS" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            lappend pins [list $pin $slew $limit]
        }
    }
    return [lsort -unique -index 0 $pins]
}
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
report_corners before

# The global router follows every change from here on, so that each changed net gets new guides
remove_fillers
global_route -start_incremental

set block_masters {}
foreach inst [$block getInsts] {
    dict set block_masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets {}

# Leaf buffers of the register tree and the arrival at their outputs at SS
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
        dict set leaves $inst [arrival [get_pins [$inst getName]/Y]]
    }
}
proc leaf_of {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
proc move_clock {iterm leaf} {
    set old [$iterm getNet]
    lappend ::touched_nets $old [[$leaf findITerm Y] getNet]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
}

# Port registers of clk: the registers next to a data port, found by walking the netlist from each port
# through combinational cells (the scan enable, the resets and the clocks are left out)
set skip_ports {scan_en rst_n s_axi_aresetn clk}
set port_registers {}
set visited {}
set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    lappend frontier [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net direction
        set key "[$net getName]/$direction"
        if {[dict exists $visited $key]} {
            continue
        }
        dict set visited $key 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    dict set port_registers [$inst getName] 1
                } elseif {![$master isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [list [$input getNet] OUTPUT]
                        }
                    }
                }
            } elseif {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] ni {CLK SE}} {
                        dict set port_registers [$inst getName] 1
                    }
                } elseif {![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] INPUT]
                        }
                    }
                }
            }
        }
    }
    set frontier $next
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set leaf [leaf_of $clock]
    if {$leaf eq "" || ![dict exists $leaves $leaf]} {
        continue
    }
    lappend port_clock_pins [list $inst $clock [arrival [get_pins $name/CLK]]]
}
set sum 0.0
foreach entry $port_clock_pins {
    set sum [expr {$sum + [lindex $entry 2]}]
}
if {[llength $port_clock_pins] == 0} {
    error "eco3: no port register of the register tree found"
}
set mean [expr {$sum / [llength $port_clock_pins]}]
puts [format "eco3: %d port registers of the register tree, mean clock arrival %.1f ps at SS" \
    [llength $port_clock_pins] $mean]
# Window around the mean, in ps. Sign-off of top run 12 read the port registers up to 58.3 ps from the mean
# where this round's view had left none beyond 40 ps, so the round leaves 25 ps for its route and sign-off's
# extraction.
set port_window 30
set moved 0
foreach entry $port_clock_pins {
    lassign $entry inst clock at
    if {abs($at - $mean) <= $port_window} {
        continue
    }
    set best ""
    foreach leaf [dict keys $leaves] {
        if {abs([dict get $leaves $leaf] - $mean) > 20 || [distance $leaf $inst] > 25 * $dbu} {
            continue
        }
        if {$best eq "" || [distance $leaf $inst] < [distance $best $inst]} {
            set best $leaf
        }
    }
    if {$best eq ""} {
        continue
    }
    puts [format "eco3: port register %s at %.1f ps from %s to %s (%.1f ps at its output, %.0f um away)" \
        [$inst getName] $at [[leaf_of $clock] getName] [$best getName] [dict get $leaves $best] \
        [expr {[distance $best $inst] / double($dbu)}]]
    move_clock $clock $best
    incr moved
}

# Late leaves behind the flow's clock repeaters: a leaf of port registers whose output is more than 30 ps
# after the mean and whose input comes through wire repeaters, far buffers or a level buffer that stands
# more than 100 um from its own driver, from a level net at most 150 um away, is hung on that level net
# itself, and the buffers left without a load are removed
proc level_of_chain {leaf} {
    set chain {}
    set net [[$leaf findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clkbuf_[0-9]+_} [$driver getName]]} {
            # A level buffer that the tree step moved to its far leaves counts as a repeater of the net above
            set above [leaf_of [$driver findITerm A]]
            if {[llength $chain] || $above eq "" || ![regexp {^clkbuf_[0-9]+_} [$above getName]]
                || [distance $driver $above] <= 100 * $::dbu} {
                return [list $net $driver $chain]
            }
        } elseif {![string match wire* [$driver getName]] && ![string match clkbuf_far_* [$driver getName]]} {
            return ""
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
}
set port_leaves {}
foreach entry $port_clock_pins {
    dict set port_leaves [leaf_of [lindex $entry 1]] 1
}
# A late leaf is hung on another level net; the repeaters and far buffers of its old chain that are left
# without a load are removed, and their nets with them
proc rehang_leaf {leaf level_net chain} {
    set input [$leaf findITerm A]
    lappend ::touched_nets [$input getNet] $level_net
    $input disconnect
    $input connect $level_net
    dict set ::rehung_leaves $leaf 1
    foreach repeater $chain {
        set output [[$repeater findITerm Y] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend ::touched_nets [[$repeater findITerm A] getNet]
            puts "eco3: [$repeater getName] removed"
            set wire [$output getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            set ::touched_nets [lsearch -all -inline -exact -not $::touched_nets $output]
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $output
        }
    }
}
set rehung_leaves {}
set rehung 0
foreach leaf [dict keys $leaves] {
    if {[dict get $leaves $leaf] - $mean <= 30 || ![dict exists $port_leaves $leaf]} {
        continue
    }
    set found [level_of_chain $leaf]
    if {$found eq "" || [llength [lindex $found 2]] == 0} {
        continue
    }
    lassign $found level_net level_driver chain
    if {[distance $leaf $level_driver] > 150 * $dbu} {
        continue
    }
    puts [format "eco3: %s (%.1f ps at its output) from %s to %s, %.0f um from its driver" [$leaf getName] \
        [dict get $leaves $leaf] [[lindex $chain 0] getName] [$level_net getName] \
        [expr {[distance $leaf $level_driver] / double($dbu)}]]
    rehang_leaf $leaf $level_net $chain
    incr rehung
}
puts "eco3: $rehung late leaf buffers hung on their level net"

# Late leaves of port registers whose level net is further away (run 7: the drain_data leaves at the bottom
# edge, 170 um below their level buffers) are hung on the nearest level net of the register tree within
# 60 um whose predicted arrival at the leaf's output lies between 45 ps before and 15 ps after the mean.
# The prediction is the level buffer's output arrival, 3 ps and 0.3 ps a micron of wire to the leaf, and
# the leaf's own delay (at most 42 ps, its delay behind a well-driven input); E2's leaves at 40 to 60 um
# from their level buffer had 5 to 31 ps of wire.
set level_drivers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_[0-9]+_.*_clk_regs$} [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            dict set level_drivers $inst [arrival [get_pins [$inst getName]/Y]]
        }
    }
}
set refed 0
foreach leaf [dict keys $leaves] {
    if {[dict get $leaves $leaf] - $mean <= 30 || ![dict exists $port_leaves $leaf]} {
        continue
    }
    if {[dict exists $rehung_leaves $leaf]} {
        continue
    }
    set source [leaf_of [$leaf findITerm A]]
    set own [expr {min(42.0, [dict get $leaves $leaf] - [arrival [get_pins [$leaf getName]/A]])}]
    set best ""
    foreach driver [dict keys $level_drivers] {
        set d [expr {[distance $leaf $driver] / double($dbu)}]
        if {$d > 60} {
            continue
        }
        set predicted [expr {[dict get $level_drivers $driver] + 3 + 0.3 * $d + $own}]
        if {$predicted < $mean - 45 || $predicted > $mean + 15} {
            continue
        }
        if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $driver $d $predicted]
        }
    }
    if {$best eq ""} {
        puts [format "eco3: %s (%.1f ps at its output): no level net within 60 um near the mean" [$leaf getName] \
            [dict get $leaves $leaf]]
        continue
    }
    lassign $best driver d predicted
    set chain {}
    set found [level_of_chain $leaf]
    if {$found ne ""} {
        set chain [lindex $found 2]
    }
    set level_net [[$driver findITerm Y] getNet]
    puts [format "eco3: %s (%.1f ps at its output) from %s to %s, %.0f um from its driver, %.1f ps predicted" \
        [$leaf getName] [dict get $leaves $leaf] [$source getName] [$level_net getName] $d $predicted]
    rehang_leaf $leaf $level_net $chain
    incr refed
}
puts "eco3: $refed late leaf buffers hung on a nearer level net"

# Port registers still late get a leaf buffer of their own for each level net, at their centre, on the
# level net nearest to them (at most 70 um) among those that feed a leaf near the mean
set level_nets {}
foreach leaf [dict keys $leaves] {
    if {abs([dict get $leaves $leaf] - $mean) > 20} {
        continue
    }
    set driver [leaf_of [$leaf findITerm A]]
    if {$driver ne "" && [regexp {^clkbuf_[0-9]+_} [$driver getName]]} {
        dict set level_nets [[[$leaf findITerm A] getNet] getName] $driver
    }
}
set groups {}
foreach entry $port_clock_pins {
    lassign $entry inst clock
    set at [arrival [get_pins [$inst getName]/CLK]]
    if {abs($at - $mean) <= $port_window} {
        continue
    }
    set best ""
    set best_distance 1e18
    dict for {net_name driver} $level_nets {
        set d [distance $driver $inst]
        if {$d < $best_distance} {
            set best $net_name
            set best_distance $d
        }
    }
    if {$best eq "" || $best_distance > 70 * $dbu} {
        puts [format "eco3: port register %s at %.1f ps: no level net within 70 um" [$inst getName] $at]
        continue
    }
    dict lappend groups $best [list $inst $clock $at]
}
# A leaf of its own drives at most 16 registers: in run 7 one BUFx12 took 59 and three of its clock pins
# read 60.8 ps of slew at TT against 60 ps. Larger groups are cut by position, from west to east.
set chunks {}
dict for {level_name members} $groups {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
    }}} $members]
    set parts [expr {([llength $members] + 15) / 16}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set i 0} {$i < [llength $members]} {incr i $size} {
        lappend chunks [list $level_name [lrange $members $i [expr {$i + $size - 1}]]]
    }
}
set count 0
foreach chunk $chunks {
    lassign $chunk level_name members
    set sx 0.0
    set sy 0.0
    foreach member $members {
        lassign [[lindex $member 0] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {round($sx / [llength $members])}]
    set cy [expr {round($sy / [llength $members])}]
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_port_$count]
    set net [odb::dbNet_create $block clknet_port_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $level_name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend touched_nets [$block findNet $level_name] $net
    foreach member $members {
        lassign $member inst clock at
        lappend touched_nets [$clock getNet]
        $clock disconnect
        $clock connect $net
        incr moved
    }
    lassign [[dict get $level_nets $level_name] getLocation] x y
    puts [format "eco3: %d port registers on clkbuf_port_%d from %s, %.0f um from its driver" \
        [llength $members] $count $level_name [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]]
}
puts "eco3: $moved port registers moved to a leaf near the mean"

# Registers far from their leaf
set far 0
foreach leaf [dict keys $leaves] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[distance $leaf $inst] <= 45 * $dbu} {
            continue
        }
        set own [dict get $leaves $leaf]
        set best ""
        foreach other [dict keys $leaves] {
            if {abs([dict get $leaves $other] - $own) > 40 || [distance $other $inst] > 40 * $dbu} {
                continue
            }
            if {$best eq "" || [distance $other $inst] < [distance $best $inst]} {
                set best $other
            }
        }
        if {$best ne "" && $best ne $leaf && [distance $best $inst] < [distance $leaf $inst]} {
            puts [format "eco3: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$leaf getName] \
                [expr {[distance $leaf $inst] / double($dbu)}] [$best getName] [expr {[distance $best $inst] / double($dbu)}]]
            move_clock $iterm $best
            incr far
        }
    }
}
puts "eco3: $far registers moved to a nearer leaf"
# The moved clock pins have no parasitics in the SPEF until they are routed (STA-1651 names them), so
# their delay from the leaf is taken as the net's without its wire to them. Estimating the changed nets
# from placement beside the SPEF stopped the repair below with EST-0104 (inconsistent parasitics state).
report_corners "after the clock moves"
proc port_spread {label} {
    set worst 0.0
    set worst_name ""
    set over 0
    foreach entry $::port_clock_pins {
        set inst [lindex $entry 0]
        set at [arrival [get_pins [$inst getName]/CLK]]
        if {abs($at - $::mean) > abs($worst)} {
            set worst [expr {$at - $::mean}]
            set worst_name [$inst getName]
        }
        if {abs($at - $::mean) > $::port_window} {
            incr over
        }
    }
    puts [format "eco3: %s: port registers' clock %+.1f ps from the first mean at worst (%s), %d over %d ps" \
        $label $worst $worst_name $over $::port_window]
}
port_spread "after the clock moves"

# Slew at SS: the LVT cell of the same size, then the smallest larger LVT cell that leaves 10% of the limit
# In run 7 the round took the first cell that met the limit in its own view (BUFx3 LVT at
# g_tile[5].u_station/bus_out_data[24]/SI), and the pin read 328.7 ps against 320 ps after the route. The
# margin covers the route's change of the driver's net.
#
# Pins within 10% of the limit are mended as well. Run 8 signed off at 318.7 ps against 320 ps, at
# g_tile[5].u_station/bus_out_data[61]/SI, 92 um from its BUFx2 driver in the centre column, and its
# neighbour g_tile[5].u_station/_0656_/A read 312.6 ps at TT behind a BUFx24 as far away. A driver that no
# LVT cell up to x12 mends, or that is not a plain gate, gets a BUFx4f repeater halfway to the pin instead,
# since the wire's own resistance sets the slew there. Both pins above stand in the channels on either side
# of tile 1, and the tiles block M1 to M6, so the net runs round the tile. Where the point halfway lies on a
# macro, the repeater goes just outside the macro's edge on the shorter way round, halfway along.
proc pin_slew {pin_name} {
    set pin [get_pins $pin_name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc driver_cell {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}
proc macro_at {x y} {
    dict for {macro box} $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x * $::dbu > $x0 && $x * $::dbu < $x1 && $y * $::dbu > $y0 && $y * $::dbu < $y1} {
            return $macro
        }
    }
    return ""
}
proc add_repeater {pin_name slew} {
    set driver [sta::sta_to_db_inst [driver_cell $pin_name]]
    set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$driver getLocation] dx dy
    lassign [$load getLocation] lx ly
    set x [expr {($dx + $lx) / 2.0 / $::dbu}]
    set y [expr {($dy + $ly) / 2.0 / $::dbu}]
    set macro [macro_at $x $y]
    if {$macro ne ""} {
        lassign [dict get $::macro_boxes $macro] x0 y0 x1 y1
        if {abs($dx - $lx) >= abs($dy - $ly)} {
            if {($dy - $y0) + ($ly - $y0) <= ($y1 - $dy) + ($y1 - $ly)} {
                set y [expr {$y0 / double($::dbu) - 2}]
            } else {
                set y [expr {$y1 / double($::dbu) + 2}]
            }
        } else {
            if {($dx - $x0) + ($lx - $x0) <= ($x1 - $dx) + ($x1 - $lx)} {
                set x [expr {$x0 / double($::dbu) - 2}]
            } else {
                set x [expr {$x1 / double($::dbu) + 2}]
            }
        }
        if {[macro_at $x $y] ne ""} {
            puts [format "eco3: %s at %s ps: no repeater, since the net to %s runs round %s past another macro" \
                $pin_name $slew [$driver getName] $macro]
            return
        }
        puts [format "eco3: %s at %s ps: the net from %s runs round %s" $pin_name $slew [$driver getName] $macro]
    }
    incr ::repeaters
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name slew_repeater_$::repeaters -net_name slew_net_$::repeaters
    puts [format "eco3: %s at %s ps: slew_repeater_%d at (%.1f, %.1f) between %s and the pin" $pin_name $slew \
        $::repeaters $x $y [$driver getName]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [$inst getName] [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}
set repeaters 0
set_max_transition 288 [current_design]
set before [slew_violators]
puts "eco3: [llength $before] pins within 10% of the slew limit at SS"
foreach entry $before {
    lassign $entry pin_name slew limit
    if {[llength [get_pins -quiet $pin_name]] == 0} {
        puts "eco3: $pin_name at $slew ps: a port, left as it is"
        continue
    }
    if {[pin_slew $pin_name] <= 0.9 * $limit} {
        continue
    }
    set cell [driver_cell $pin_name]
    if {[llength $cell] != 1} {
        puts "eco3: $pin_name at $slew ps: driven by a port, left as it is"
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)x([0-9]+)(f?)_ASAP7_75t_[RL]$} $name -> family drive suffix] || $family in {SDFH DFFH DHLx}} {
        add_repeater $pin_name $slew
        continue
    }
    set done 0
    foreach size [list $drive 3 4 5 6 8 10 12] {
        if {$size < $drive || $done} {
            continue
        }
        foreach candidate_name [list ${family}x${size}${suffix}_ASAP7_75t_L ${family}x${size}_ASAP7_75t_L] {
            set candidate [get_lib_cells -quiet */$candidate_name]
            if {$done || [llength $candidate] == 0 || $candidate_name eq $name} {
                continue
            }
            replace_cell $cell [lindex $candidate 0]
            set now [pin_slew $pin_name]
            if {$now <= 0.9 * $limit} {
                puts [format "eco3: %s %s to %s for %s at %s ps, now %.1f ps" [$inst getName] $name $candidate_name \
                    $pin_name $slew $now]
                set done 1
            }
        }
    }
    if {!$done} {
        replace_cell $cell [lindex [get_lib_cells */$name] 0]
        add_repeater $pin_name $slew
    }
}
puts "eco3: [llength [slew_violators]] pins within 10% of the slew limit at SS after sizing, $repeaters repeaters"
set_max_transition 320 [current_design]

source [file dirname [info script]]/setup_repair.tcl
eco_setup_repair 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose
report_corners "after repair"

# Added and resized cells move; every other cell is locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $block_masters $name] || [dict get $block_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco3: [llength $changed] cells added or resized"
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

# Wires of every net on a changed cell or a moved clock pin go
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
puts "eco3: wires of $removed nets removed"
# Overflow left by the incremental route only warns (GRT-0115), and the detailed route resolves it,
# as in the first two rounds
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco3.rpt

# The detailed route runs in a process of its own from this database (flow/cluster/eco_route.tcl)
write_db $results/5_6_eco3_groute.odb
