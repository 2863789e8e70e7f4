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
# The flow's clock net repair, which runs before this script, puts wire repeaters (plain buffers named
# wireN) into long level nets; a leaf behind them belongs to the level net above them. In run 7 the drain_data
# leaves at the bottom edge hung so behind two repeaters from a level net 160 to 175 um above them, were
# clocked 153 to 186 ps after the mean, and the rules below did not see them.
proc is_repeater {inst} {
    return [expr {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
# Level net of a leaf, and the repeaters between them
proc leaf_level {leaf} {
    set net [[$leaf findITerm A] getNet]
    set chain {}
    while {[set driver [clock_net_driver $net]] ne "" && [is_repeater $driver]} {
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $chain]
}
set ::level_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set net [lindex [leaf_level $inst] 0]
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
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {[is_repeater $inst]} {
            lappend leaves {*}[level_leaves [[$inst findITerm Y] getNet]]
        }
    }
    return $leaves
}
# A leaf leaves its net, which may be a repeater's
proc leaf_connect {leaf net} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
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
    set net [lindex [leaf_level $inst] 0]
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
        leaf_connect $inst [$block findNet $best]
        incr rehung
        puts [format "clock tree: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$net getName] \
            [expr {$distance / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]
    }
}
puts "clock tree: $rehung leaf buffers moved to a nearer level net"

# Bands above the tile rows
# The register leaves in the channel above a row of tiles hang on level nets outside that channel, so their
# clock runs round a tile. Each group of them, at most 60 um wide, gets a level buffer at its centre, fed on a
# trunk that stands beside the level buffer two levels above and takes that buffer's input, so the long wire
# up the column channel replaces one level of the tree. The band nets are kept out of the level nets, so that
# no later step hangs a far leaf on them: in commit 3763c47 a band buffer also drove a far buffer and took
# 51 ps. Top run 12 had the band above the top row only, and sign-off read the pass-through registers of the
# channel above row 1 58.3 ps after the mean (group1_stage1), where the tree check had read group0_stage1 of
# the channel above row 0 latest.
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gup_tile"} {
        set box [$inst getBBox]
        dict set row_tops [$box yMin] [$box yMax]
        dict set row_bottoms [$box yMin] 1
    }
}
set channels {}
set bottoms [lsort -integer [dict keys $row_bottoms]]
for {set row 0} {$row < [llength $bottoms]} {incr row} {
    set low [dict get $row_tops [lindex $bottoms $row]]
    set high [expr {$row + 1 < [llength $bottoms] ? [lindex $bottoms [expr {$row + 1}]] : [[$block getDieArea] yMax]}]
    lappend channels [list $low $high]
}
# Only the register tree's leaves take part: the macro tree hangs a few register leaves on level 1, near its
# root, where run 13's first tree stopped with no level buffer two levels above.
set band_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
        continue
    }
    set registers 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    set name [[lindex [leaf_level $inst] 0] getName]
    if {!$registers || ![dict exists $::level_nets $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set driver_y [lindex [[level_driver $name] getLocation] 1]
    set index 0
    foreach channel $channels {
        lassign $channel low high
        if {$y >= $low && $y < $high && ($driver_y < $low || $driver_y >= $high)} {
            lappend band_leaves [list $inst [expr {$index * 1000000000 + $x}] $name]
        }
        incr index
    }
}
set band_groups {}
set group {}
foreach entry [lsort -integer -index 1 $band_leaves] {
    if {[llength $group] && [lindex $entry 1] - [lindex $group 0 1] > 60 * $dbu} {
        lappend band_groups $group
        set group {}
    }
    lappend group $entry
}
if {[llength $group]} {
    lappend band_groups $group
}
set trunk_cell BUFx24_ASAP7_75t_L
set band 0
foreach group $band_groups {
    set counts {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        dict incr counts [lindex $entry 2]
        lassign [[lindex $entry 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set above [level_driver $name]
    for {set step 0} {$step < 2} {incr step} {
        set above [clock_net_driver [[$above findITerm A] getNet]]
        while {$above ne "" && [is_repeater $above]} {
            set above [clock_net_driver [[$above findITerm A] getNet]]
        }
        if {$above eq "" || ![regexp {^clkbuf_[0-9]+_} [$above getName]]} {
            break
        }
    }
    if {$above eq "" || ![regexp {^clkbuf_[0-9]+_} [$above getName]]} {
        puts "clock tree: [llength $group] band leaves of $name left in place, no level buffer two levels above"
        continue
    }
    incr band
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clkbuf_band_trunk_$band]
    set trunk_net [odb::dbNet_create $block clknet_band_trunk_$band]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect [[$above findITerm A] getNet]
    [$trunk findITerm Y] connect $trunk_net
    lassign [$above getLocation] x y
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [[level_driver $name] getMaster] clkbuf_band_$band]
    set band_net [odb::dbNet_create $block clknet_band_$band]
    $band_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $band_net
    foreach entry $group {
        leaf_connect [lindex $entry 0] $band_net
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %d band leaves on clkbuf_band_%d at (%.0f %.0f) um through clkbuf_band_trunk_%d beside %s" \
        [llength $group] $band [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $band [$above getName]]
}
puts "clock tree: $band level buffers in the bands above the tile rows"

# Leaves still far from their level buffer get a level buffer of their own beside them
# Sign-off of top run 6 read port register skew of 77.3 ps at SS: the u_pass stage-1 leaves at the top edge
# (clkbuf_leaf_123 to 129) hung on level nets whose buffers stand 95 to 130 um away in the channel between
# the tile columns, with no level buffer nearer, so the flow's repair put a wire repeater in front of them
# and they clocked their registers 77 ps after the mean. Here the far leaves of each level net move to a new
# buffer of the level buffer's own cell, placed at their centre and fed from the net that feeds the level
# buffer, so they stay at the tree's depth and the long wire moves to the stronger net above. In run 7 that
# long wire, shared with the near loads of the net above, still kept the top-edge leaves 35 to 52 ps late
# after the route, so from run 8 a group more than 80 um from its level buffer is fed on a trunk instead: a
# BUFx24 beside the level buffer one level up, fed from the net above that one, drives the long wire to the
# new buffer alone. The trunk takes the place of one level of the tree, so the depth stays the same. Leaves
# behind the flow's wire repeaters count with the level net above the repeaters, and repeaters and level
# buffers left without a load are removed.
set far_groups {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [lindex [leaf_level $inst] 0]
    if {![dict exists $::level_nets [$net getName]]} {
        continue
    }
    if {[cell_distance $inst [level_driver [$net getName]]] > $far_limit} {
        dict lappend far_groups [$net getName] $inst
    }
}
# Trunk: beyond 80 um from the buffer that drives the feed, the long wire of run 7's far buffers (28 ps over
# 120 um into the buffer, on a level net that also fed its near loads) kept their u_pass leaves at the top
# edge 35 to 52 ps late after the route
set trunk_limit [expr {80 * $dbu}]
set trunks 0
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
    set level_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
        error "clock tree: level buffer [$driver getName] has no input net"
    }
    # Far from the buffer that drives its feed, the group is fed on a trunk: a strong buffer beside that
    # buffer drives the long wire alone, fed from the net two levels above the feed, so that the long wire
    # takes the place of one level of the tree
    set via ""
    set upper [clock_net_driver $feed]
    while {$upper ne "" && [is_repeater $upper]} {
        set upper [clock_net_driver [[$upper findITerm A] getNet]]
    }
    set top ""
    if {$upper ne "" && [regexp {^clkbuf_[0-9]+_} [$upper getName]]} {
        set top [clock_net_driver [[$upper findITerm A] getNet]]
        while {$top ne "" && [is_repeater $top]} {
            set top [clock_net_driver [[$top findITerm A] getNet]]
        }
        if {$top ne "" && ![regexp {^clkbuf_[0-9]+_} [$top getName]]} {
            set top ""
        }
    }
    if {$top ne ""} {
        lassign [$upper getLocation] upper_x upper_y
        set distance [expr {abs($x - $upper_x) + abs($y - $upper_y)}]
        if {$distance > $trunk_limit} {
            incr trunks
            set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clkbuf_trunk_$trunks]
            set trunk_net [odb::dbNet_create $block clknet_trunk_$trunks]
            $trunk_net setSigType CLOCK
            [$trunk findITerm A] connect [[$top findITerm A] getNet]
            [$trunk findITerm Y] connect $trunk_net
            lassign [$upper getLocation] upper_x upper_y
            $trunk setLocation $upper_x $upper_y
            $trunk setPlacementStatus PLACED
            set feed $trunk_net
            set via [format " through clkbuf_trunk_%d beside %s (%.0f um) from the input of %s" $trunks \
                [$upper getName] [expr {$distance / double($dbu)}] [$top getName]]
        }
    }
    incr count
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$count]
    set far_net [odb::dbNet_create $block clknet_far_$count]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $far_net
    foreach leaf $group {
        leaf_connect $leaf $far_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %d leaves of %s (%.0f um from its buffer) on clkbuf_far_%d from %s%s" \
        [llength $group] $name [expr {$level_distance / double($dbu)}] $count [[[$buffer findITerm A] getNet] getName] $via]
    set far_net_name [$far_net getName]
    dict set ::level_nets $far_net_name [list $buffer [level_group $name]]
}
puts "clock tree: $count level buffers added beside far leaves, $trunks of them on a trunk"

# Repeaters and level buffers left without a load go, with their nets
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] && ![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
            continue
        }
        if {$out ne "NULL"} {
            set ::level_nets [dict remove $::level_nets [$out getName]]
            odb::dbNet_destroy $out
        }
        puts "clock tree: [$inst getName] removed, without a load"
        odb::dbInst_destroy $inst
        set removed 1
    }
}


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
