# Tree repairs, sourced by cts_post.tcl after the tree is built
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree repairs from the routed top
# Sign-off of E2 found three faults of the stock tree once its nets had real wires. The level buffers all
# stand in the channel between the tile columns, and one of them drove five leaf buffers 140 um away in the
# channel below the tiles, so those leaves clocked their port registers 70 ps after the leaves beside them
# (port skew 67.4 ps). Registers hung straight on such a level net (g_tile[6].u_station/dn_valid, 185 ps of
# clock slew). And a bank clock buffer fed from the level net of the nearest leaf stood up to 220 um from
# that net's driver (377 ps of slew). Each is mended here, before the repair below, with wire lengths
# measured from the placed cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_root {net} {
    while {[set driver [clock_net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Level nets: the nets of the register tree that feed leaf buffers, by root and by the level in their
# driver's name (clkbuf_6_52__f_clk_regs is on level 6). Leaves and banks move only between level nets of
# one root and one level, which the tree builder balanced against each other.
set ::level_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [clock_net_driver $net]
        if {$driver ne "" && [regexp {^clkbuf_([0-9]+)_} [$driver getName] -> level]} {
            dict set ::level_nets [$net getName] [list $driver "[clock_root $net]/$level"]
        }
    }
}
proc level_driver {name} {
    return [lindex [dict get $::level_nets $name] 0]
}
proc level_group {name} {
    return [lindex [dict get $::level_nets $name] 1]
}
proc level_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
            lappend leaves [$iterm getInst]
        }
    }
    return $leaves
}

# Registers on a level net go to the nearest leaf buffer of that net
set moved 0
foreach name [dict keys $::level_nets] {
    set net [$block findNet $name]
    set leaves [level_leaves $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $leaves $inst] >= 0 || ![[$inst getMaster] isSequential]} {
            continue
        }
        set best ""
        foreach leaf $leaves {
            if {$best eq "" || [cell_distance $leaf $inst] < [cell_distance $best $inst]} {
                set best $leaf
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr moved
            puts "clock tree: [$inst getName] from [$net getName] to the leaf [$best getName]"
        }
    }
}
puts "clock tree: $moved registers moved from level nets to leaves"

# A leaf more than 60 um from its level buffer moves to a level net whose driver is at most half as far,
# while that net feeds at most 16 leaves
set far_limit [expr {60 * $dbu}]
set rehung 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {![dict exists $::level_nets [$net getName]]} {
        continue
    }
    set distance [cell_distance $inst [level_driver [$net getName]]]
    if {$distance <= $far_limit} {
        continue
    }
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach name [dict keys $::level_nets] {
        if {[level_group $name] ne [level_group [$net getName]]} {
            continue
        }
        set other [cell_distance $inst [level_driver $name]]
        if {$other < $best_distance && [llength [level_leaves [$block findNet $name]]] < 16} {
            set best $name
            set best_distance $other
        }
    }
    if {$best ne ""} {
        $input disconnect
        $input connect [$block findNet $best]
        incr rehung
        puts [format "clock tree: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] \
            [expr {$distance / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]
    }
}
puts "clock tree: $rehung leaf buffers moved to a nearer level net"

# Leaves still far from their level buffer get a level buffer of their own beside them
# Sign-off of top run 6 read port register skew of 77.3 ps at SS: the u_pass stage-1 leaves at the top edge
# (clkbuf_leaf_123 to 129) hung on level nets whose buffers stand 95 to 130 um away in the channel between
# the tile columns, with no level buffer nearer, so the flow's repair put a wire repeater in front of them
# and they clocked their registers 77 ps after the mean. Here the far leaves of each level net move to a new
# buffer of the level buffer's own cell, placed at their centre and fed from the net that feeds the level
# buffer, so they stay at the tree's depth and the long wire moves to the stronger net above.
set far_groups {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {![dict exists $::level_nets [$net getName]]} {
        continue
    }
    if {[cell_distance $inst [level_driver [$net getName]]] > $far_limit} {
        dict lappend far_groups [$net getName] $inst
    }
}
set count 0
foreach name [dict keys $far_groups] {
    set group [dict get $far_groups $name]
    set driver [level_driver $name]
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
        continue
    }
    # A level buffer whose loads are all far moves to them instead
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == [llength $group]} {
        $driver setLocation $x $y
        puts [format "clock tree: %s moved %.0f um to its %d leaves" [$driver getName] \
            [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $loads]
        continue
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
        error "clock tree: level buffer [$driver getName] has no input net"
    }
    incr count
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$count]
    set far_net [odb::dbNet_create $block clknet_far_$count]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $far_net
    foreach leaf $group {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %d leaves of %s (%.0f um from its buffer) on clkbuf_far_%d from %s" \
        [llength $group] $name [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $count \
        [$feed getName]]
}
puts "clock tree: $count level buffers added beside far leaves"

# Bank clock buffers on the level net whose driver is nearest, placed at the bank's clock pin
set count 0
foreach entry $::bank_clock_pins {
    lassign $entry pin root
    set root [clock_root [$block findNet $root]]
    # The level that most of this root's leaves hang from
    set levels {}
    foreach name [dict keys $::level_nets] {
        if {[string match $root/* [level_group $name]]} {
            dict incr levels [level_group $name]
        }
    }
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $levels] 0]
    set best ""
    set best_distance 1e18
    lassign [$pin getAvgXY] found x y
    foreach name [dict keys $::level_nets] {
        lassign [[level_driver $name] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {[level_group $name] eq $group && $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no level net of $root for [[$pin getInst] getName]"
    }
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_bank_$count]
    set net [odb::dbNet_create $block clknet_bank_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $best]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on clkbuf_bank_%d from %s, %.0f um from its driver" [[$pin getInst] getName] \
        $count $best [expr {$best_distance / double($dbu)}]]
}
# The shared script below has no bank left to hang
set ::bank_clock_pins {}

# A buffer at each tile's clock pin
# One leaf of the macro tree drove the clock pins of four tiles over 210 um of wire, so the tiles' first
# clock buffer saw a slow edge. The tile's timing view gives its clock tree as one figure taken with a sharp
# edge, so the top's timing missed that delay: flat timing of E2 had g_tile[2].u_tile/clkbuf_0_clk at
# 236.6 ps at the fast corner against 18.5 ps in the tile alone, and hold at the tile's inputs 21.9 ps short,
# where the top's own timing saw it met. With a buffer beside each pin the slow edge is on the top's side,
# where the top's timing and repairs see it.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gup_tile"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_tile_$count]
    set tile_net [odb::dbNet_create $block clknet_tile_$count]
    $tile_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tile_net
    $pin connect $tile_net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$inst getName] clock pin on clkbuf_tile_$count from [$net getName]"
}
if {$count == 0} {
    error "clock tree: no tile found"
}
