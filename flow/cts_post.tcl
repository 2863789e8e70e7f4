# After the clock tree

# Banks on the register tree
# Each bank clock pin gets a buffer of its own beside it, fed from the same net as the nearest leaf buffer of
# the tree that grew from its own clock net, so the bank switches with that leaf's registers. Hung on the
# leaf net itself, four banks loaded one leaf and were clocked up to 230 ps after its registers.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        # Port buffers sit between a clock port and its tree, so every buffer is passed
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        lappend leaves [list $inst $net [tree_root $net]]
    }
}

set count 0
foreach entry $::bank_clock_pins {
    lassign $entry pin root
    set root [tree_root [$block findNet $root]]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf inst net leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf of $root for [[$pin getInst] getName]"
    }
    incr count
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_bank_$count]
    set net [odb::dbNet_create $block clknet_bank_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock tree: [[$pin getInst] getName] on clkbuf_bank_$count beside [$best getName]"
}

# Dividers at the root
# A divider is a register sink of its master's tree, so a divided clock reached its own registers a full
# insertion delay after the master's (330 to 470 ps at the slow corner). Every register that drives a
# generated clock through buffers and inverters is clocked from the root of its register tree instead.
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $source] getInst]
        while {[$inst findITerm A] ne "NULL"} {
            set driver [net_driver [[$inst findITerm A] getNet]]
            if {$driver eq ""} {
                break
            }
            set inst $driver
        }
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK CK}} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        set top ""
        while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            if {[string match clkbuf_* [$driver getName]]} {
                set top $net
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$top eq ""} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $top
        puts "clock tree: [$inst getName] of [get_property $clock name] on [$top getName]"
    }
}

# Constraints again, against the built tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(GUP_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
