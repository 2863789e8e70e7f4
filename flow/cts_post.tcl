# After the clock tree

# Banks on the register tree
# Each bank clock pin joins the nearest leaf net of the tree that grew from its own clock net.
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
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
            set best $net
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf of $root for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "clock tree: [[$pin getInst] getName] on [$best getName]"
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
