# Cluster pins

# Fill and drain enter at the middle of the south edge, between the bank groups, next to the scheduler and
# crossbar. Each third of the pass-through bus enters the west edge at the height of its horizontal channel
# and leaves the east edge at the same height. The clock enters at the middle of the north edge, with the
# resets, AXI, status, scan enable and the chains of the top's own flops along the rest of that edge.
# Scan chains 0 to 7 pass tiles 2k and 2k + 1, so their ports sit beside that pair, on the west edge for
# the western pair of a tile row and on the east edge for the eastern pair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle_x [expr {$die_x1 / 2}]

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

proc row_of {block row} {
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gup_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            if {$index / 4 == $row} {
                lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
            }
        }
    }
    if {[llength $ys] != 8} {
        error "pins: tile row $row is not complete"
    }
    return [list [tcl::mathfunc::max {*}[lrange [lsort -integer $ys] 0 3]] [tcl::mathfunc::min {*}[lrange [lsort -integer $ys] 4 7]]]
}

# Channel above tile row g, up to the next row or 12 um into the host band over the top row
proc channel_of {block group} {
    set low {}
    set high {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gup_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            if {$index / 4 == $group} {
                lappend low [[$inst getBBox] yMax]
            } elseif {$index / 4 == $group + 1} {
                lappend high [[$inst getBBox] yMin]
            }
        }
    }
    if {[llength $low] != 4} {
        error "pins: tile row $group is not complete"
    }
    set y0 [tcl::mathfunc::max {*}$low]
    if {[llength $high]} {
        set y1 [tcl::mathfunc::min {*}$high]
    } else {
        set y1 [expr {$y0 + 12 * [$block getDbUnitsPerMicron]}]
    }
    return [list $y0 $y1]
}

# Fabric, south edge between the bank groups
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend banks [[$inst getBBox] xMax] [[$inst getBBox] xMin]
    }
}
set west_end 0
set east_start [$die xMax]
foreach edge $banks {
    if {$edge < $middle_x * $dbu && $edge > $west_end} {
        set west_end $edge
    }
    if {$edge > $middle_x * $dbu && $edge < $east_start} {
        set east_start $edge
    }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$west_end / double($dbu) + 4}] [expr {$east_start / double($dbu) - 4}]] \
    -pin_names [port_names $block {fill_* drain_*}]

# Pass-through bus by channel
# Bit k of a group takes M4 for even k and M6 for odd k, on a 0.192 um step that lies on both layers' track
# grids (four M4 and three M6 tracks), centred in the channel. The in and out pins of a bit stand at the
# same height on the same layer, so that clusters placed edge to edge join the bus with straight wires.
set groups [dict create 0 {} 1 {} 2 {}]
foreach name [port_names $block {pass_in_data*}] {
    regexp {\[(\d+)\]} $name -> bit
    set group [expr {$bit < 86 ? 0 : ($bit < 172 ? 1 : 2)}]
    dict lappend groups $group [string range $name 7 end]
}
dict lappend groups 2 _valid
set step [expr {round(0.192 * $dbu)}]
dict for {group suffixes} $groups {
    lassign [channel_of $block $group] y0 y1
    set middle [expr {($y0 + $y1) / 2}]
    foreach layer {M4 M6} {
        set pins [expr {([llength $suffixes] + ($layer eq "M4")) / 2}]
        lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin tracks pitch
        set low [expr {$middle - ($pins - 1) * $step / 2}]
        set low [expr {$origin + round(($low - $origin) / double($pitch)) * $pitch}]
        if {$low < $y0 + $dbu || $low + ($pins - 1) * $step > $y1 - $dbu} {
            error "pins: pass-through group $group does not fit its channel on $layer"
        }
        dict set base $layer $low
    }
    set index 0
    foreach suffix $suffixes {
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        set y [expr {([dict get $base $layer] + $index / 2 * $step) / double($dbu)}]
        place_pin -pin_name pass_in$suffix -layer $layer -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name pass_out$suffix -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
        incr index
    }
}

# Scan chains through the tiles
# Chains without tiles (above TILES / 2) carry a constant and join the north group.
set north_scan {scan_en scan_in?8? scan_in?9? scan_out?8? scan_out?9?}
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gup_tile"} {
        incr tile_count
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    if {2 * $chain + 1 >= $tile_count} {
        lappend north_scan "scan_in?$chain?" "scan_out?$chain?"
        continue
    }
    lassign [row_of $block [expr {$chain / 2}]] y0 y1
    set side [expr {$chain % 2 ? "right" : "left"}]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side [expr {$y0 / double($dbu) + 20}] [expr {$y1 / double($dbu) - 20}]] \
        -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Clock at the middle of the north edge, host ports beside it
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_x - 1}] [expr {$middle_x + 1}]] -pin_names clk
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_x - 120}] [expr {$middle_x - 2}]] \
    -pin_names [port_names $block {rst_n s_axi_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_x + 2}] [expr {$middle_x + 120}]] \
    -pin_names [port_names $block [concat {status* irq} $north_scan]]
