# Floorplan and scan targets of a placed or routed level
# Usage: LEVEL=tile|cluster ODB=3_place.odb|6_final.odb CONFIG=flow/LEVEL/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc config_value {name} {
    set file [open $::env(CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
        error "check_floorplan: $name is not set in $::env(CONFIG)"
    }
    return [string trim $value]
}

proc layer_number {name} {
    if {![regexp {^M(\d)$} $name -> number]} {
        error "check_floorplan: unknown layer $name"
    }
    return $number
}

foreach name {LEVEL ODB CONFIG} {
    if {![info exists ::env($name)]} {
        error "check_floorplan: $name is not set"
    }
}
foreach name {ODB CONFIG} {
    if {![file readable $::env($name)]} {
        error "check_floorplan: no file $::env($name)"
    }
}
set level $::env(LEVEL)
if {$level ni {tile cluster}} {
    error "check_floorplan: unknown level $level"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pin side and layer of a port: west, east, south or north, and its highest layer
proc pin_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set layer 0
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [expr {max($layer, [layer_number [[$shape getTechLayer] getName]])}]
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    set side [lindex [lsort -stride 2 -integer -index 0 $sides] 1]
    return [list $side $layer $x $y]
}

# Routing layers
set top_layer [layer_number [config_value MAX_ROUTING_LAYER]]
check [expr {$top_layer == ($level eq "tile" ? 6 : 7)}] "signal routing ends at M$top_layer"
set highest 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set highest [expr {max($highest, [lindex [pin_place $bterm] 1])}]
}
check [expr {$highest > 0 && $highest <= $top_layer}] "signal pins end at M$highest"
if {$level eq "cluster"} {
    set master [[ord::get_db] findMaster gup_tile]
    set tile_layer 0
    foreach mterm [expr {$master eq "NULL" ? {} : [$master getMTerms]}] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set tile_layer [expr {max($tile_layer, [layer_number [[$shape getTechLayer] getName]])}]
            }
        }
    }
    check [expr {$tile_layer > 0 && $tile_layer < $top_layer}] "tile signal pins end at M$tile_layer, below the top's M$top_layer"
}

# Scan chains
# Each chain of own flops must run from scan_in[k] through scan flops only to scan_out[k], on one clock net.
# Buffers that repair put on a chain are followed, also where they feed functional logic.
proc next_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc scan_inputs {net} {
    set found {}
    foreach sink [next_sinks $net] {
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$sink getMTerm] getName] eq "SI"} {
            lappend found $sink
        } elseif {[string match BUF* $master]} {
            lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc tile_inputs {net} {
    set found {}
    foreach sink [next_sinks $net] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found $sink
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[tile_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc out_port {net} {
    set names {}
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend names {*}[out_port [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $names
}
# The root of a clock net: up through the buffers and inverters of a built tree, so that a placed and a
# routed database both give one net for each clock domain
proc clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}
set chained {}
set expected [expr {$level eq "tile" ? {0 1} : {8 9}}]
foreach index $expected {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        if {"scan_out\[$index\]" in [out_port $net]} {
            set ended 1
            break
        }
        set next "NULL"
        foreach sink [scan_inputs $net] {
            set flop [$sink getInst]
            dict set chained [$flop getName] $index
            dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
            set next [[$flop findITerm QN] getNet]
            incr length
        }
        set net $next
    }
    check [expr {$ended && $length > 0 && [dict size $clocks] == 1}] \
        "chain $index: $length flops from scan_in to scan_out on [dict size $clocks] clock net"
}

# Chains 0 to 7 of the cluster pass tiles 2k and 2k + 1, two tile chains each
if {$level eq "cluster"} {
    set tile_by_index {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gup_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            dict set tile_by_index $index $inst
        }
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        set stops {}
        foreach tile [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
            if {[dict exists $tile_by_index $tile]} {
                lappend stops [list [dict get $tile_by_index $tile] 0] [list [dict get $tile_by_index $tile] 1]
            }
        }
        if {![llength $stops]} {
            puts "note  chain $chain: no tiles with TILES = [dict size $tile_by_index]"
            continue
        }
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set passed 0
        foreach stop $stops {
            lassign $stop tile bit
            set found 0
            if {$net ne "NULL"} {
                foreach sink [tile_inputs $net] {
                    if {[$sink getInst] eq $tile && [[$sink getMTerm] getName] eq "scan_in\[$bit\]"} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                break
            }
            incr passed
            set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
        }
        set ended [expr {$net ne "NULL" && "scan_out\[$chain\]" in [out_port $net]}]
        check [expr {[llength $stops] == 4 && $passed == 4 && $ended}] \
            "chain $chain: scan_in through $passed of 4 tile chains to scan_out"
    }
}
set excluded {}
if {![catch {config_value SCAN_EXCLUDE} value]} {
    set excluded $value
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFFHQN* $master]} {
        set kept 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {!$kept} {
            incr plain
        }
    }
}
check [expr {$plain == 0}] "$plain flops without scan outside SCAN_EXCLUDE"

# Utilization of the free core area
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set blocked [expr {$blocked + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {$cell_area / ($core_area - $blocked)}]
set density [config_value PLACE_DENSITY]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The tree and hold repair add their cells after placement, where the density no longer applies, so a
    # routed level may exceed it by their share: 1.9 and 2.1 points in tile run 6, 0.3 and 1.7 in top run 8.
    set allowance [expr {$level eq "tile" ? 0.040 : 0.020}]
    set bound [expr {$density + $allowance}]
    check [expr {$utilization > 0 && $utilization <= $bound}] \
        [format "utilization %.1f%% of the free core area, routed, at most %.1f%% (placement density %.0f%% and %.1f points of tree and hold cells)" \
        [expr {100 * $utilization}] [expr {100 * $bound}] [expr {100 * $density}] [expr {100 * $allowance}]]
} else {
    check [expr {$utilization > 0 && $utilization <= $density}] \
        [format "utilization %.1f%% of the free core area, placed, placement density %.0f%%" [expr {100 * $utilization}] [expr {100 * $density}]]
}
check [expr {$scan > 0 && [dict size $chained] == $scan}] "[dict size $chained] of $scan scan flops on a chain"

if {$level eq "tile"} {
    # Square core at its starting utilization
    set width [um [expr {[$core xMax] - [$core xMin]}]]
    set height [um [expr {[$core yMax] - [$core yMin]}]]
    check [expr {abs($width - $height) < 0.01 * $width}] [format "square core %.2f x %.2f um" $width $height]
    check [expr {[config_value CORE_UTILIZATION] == 58}] "starting utilization [config_value CORE_UTILIZATION]%"

    # Register file in the middle, FMA beside it on the far side from the pins
    # The fences are released before legalization, so the cells' centre of gravity is checked.
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach prefix {u_rf u_fma} {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [$block getInsts] {
            if {[string first "$prefix/" [$inst getName]] == 0} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            error "check_floorplan: no cells under $prefix"
        }
        dict set centres $prefix [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    lassign [dict get $centres u_rf] x y
    check [expr {abs($x - $middle_x) < 0.2 * ($width * $dbu) && abs($y - $middle_y) < 0.1 * ($height * $dbu)}] \
        [format "register file centred at (%.1f %.1f) um" [um $x] [um $y]]
    check [expr {[lindex [dict get $centres u_fma] 0] < $x}] \
        [format "FMA west of the register file, at x %.1f um" [um [lindex [dict get $centres u_fma] 0]]]

    # Pins at the middle of the east edge on M6
    set stray {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_place $bterm] side layer x y
        if {$side ne "east" || $layer != 6 || abs($y - $middle_y) > 20 * $dbu} {
            lappend stray [$bterm getName]
        }
    }
    check [expr {![llength $stray]}] "signal pins within 20 um of the middle of the east edge on M6 ([llength $stray] elsewhere, e.g. [lindex $stray 0])"
} else {
    # Die no larger than the tile array with its channels, the bank row and the two bands of 24 um
    set width [um [expr {[$die xMax] - [$die xMin]}]]
    set height [um [expr {[$die yMax] - [$die yMin]}]]
    set tile_master [[ord::get_db] findMaster gup_tile]
    set bank_master [[ord::get_db] findMaster fakeram7_2048x39]
    if {$tile_master eq "NULL" || $bank_master eq "NULL"} {
        error "check_floorplan: no gup_tile or fakeram7_2048x39 master"
    }
    # The margins and the row grid add up to 7 um
    set tile_rows 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tile_master} {
            incr tile_rows
        }
    }
    set tile_rows [expr {($tile_rows + 3) / 4}]
    set limit_width [expr {4 * [um [$tile_master getWidth]] + 5 * 12 + 7}]
    set limit_height [expr {[um [$bank_master getHeight]] + $tile_rows * [um [$tile_master getHeight]] + ($tile_rows - 1) * 12 + 2 * 24 + 7}]
    check [expr {$width <= $limit_width && $height <= $limit_height}] \
        [format "die %.1f x %.1f um, at most %.1f x %.1f" $width $height $limit_width $limit_height]

    # Macro orientation and channels
    set tiles {}
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "gup_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            dict set tiles $index $inst
        } elseif {$master eq "fakeram7_2048x39"} {
            lappend banks $inst
        }
    }
    check [expr {[dict size $tiles] >= 12 && [dict size $tiles] <= 16 && [dict size $tiles] % 4 == 0}] \
        "[dict size $tiles] tiles in rows of four"
    set wrong {}
    dict for {index inst} $tiles {
        set want [expr {$index % 4 % 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $want} {
            lappend wrong "tile $index [$inst getOrient]"
        }
    }
    check [expr {![llength $wrong]}] "tiles of columns 1 and 3 mirrored, others upright $wrong"
    set widest 0
    dict for {index inst} $tiles {
        if {$index % 4 < 3 && [dict exists $tiles [expr {$index + 1}]]} {
            set gap [expr {[[[dict get $tiles [expr {$index + 1}]] getBBox] xMin] - [[$inst getBBox] xMax]}]
            set widest [expr {max($widest, $gap)}]
        }
        if {[dict exists $tiles [expr {$index + 4}]]} {
            set gap [expr {[[[dict get $tiles [expr {$index + 4}]] getBBox] yMin] - [[$inst getBBox] yMax]}]
            set widest [expr {max($widest, $gap)}]
        }
    }
    check [expr {$widest > 0 && $widest <= 12 * $dbu}] [format "channels between tiles at most %.2f um" [um $widest]]

    # Banks upright on the south edge, each pin edge facing a 12 um channel
    set faced 0
    foreach bank $banks {
        set box [$bank getBBox]
        set orient [$bank getOrient]
        set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
        set clear 1
        foreach other [concat $banks [dict values $tiles]] {
            if {$other eq $bank} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] &&
                [$other_box xMax] > $pin_x - 12 * $dbu + 1 && [$other_box xMin] < $pin_x + 12 * $dbu - 1 &&
                (($orient eq "MY" && [$other_box xMin] >= $pin_x) || ($orient eq "R0" && [$other_box xMax] <= $pin_x))} {
                set clear 0
            }
        }
        if {$orient in {R0 MY} && [$box yMin] == [$core yMin] && $clear} {
            incr faced
        }
    }
    check [expr {[llength $banks] == 9 && $faced == 9}] "$faced of [llength $banks] banks upright on the south edge with a clear 12 um pin channel"

    # Keep-out around macros, which the rows leave
    set halo_x [expr {int([config_value MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {int([config_value MACRO_ROWS_HALO_Y] * $dbu)}]
    set intruders 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        foreach macro [concat $banks [dict values $tiles]] {
            set macro_box [$macro getBBox]
            if {[$box xMax] > [$macro_box xMin] - $halo_x + 1 && [$box xMin] < [$macro_box xMax] + $halo_x - 1 &&
                [$box yMax] > [$macro_box yMin] - $halo_y + 1 && [$box yMin] < [$macro_box yMax] + $halo_y - 1} {
                incr intruders
                break
            }
        }
    }
    check [expr {$unplaced == 0}] "$unplaced cells unplaced"
    check [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

    # Pass-through stages in the channel above tile row g, stage 1 in the west third, stage 2 in the east third
    set rows {}
    dict for {index inst} $tiles {
        dict lappend rows [expr {$index / 4}] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
    set misplaced 0
    set counted 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_pass/group(\d)_stage(\d)\\?\[} [$inst getName] -> group stage]} {
            continue
        }
        incr counted
        set box [$inst getBBox]
        set low [tcl::mathfunc::max {*}[dict get $rows $group]]
        if {[dict exists $rows [expr {$group + 1}]]} {
            set high [tcl::mathfunc::min {*}[dict get $rows [expr {$group + 1}]]]
        } else {
            set high [expr {$low + 12 * $dbu}]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
        set third [expr {int(3 * $x / ([$core xMax] - [$core xMin]))}]
        if {[$box yMin] < $low || [$box yMax] > $high || $third != $stage - 1 && $third != $stage} {
            incr misplaced
        }
    }
    check [expr {$counted == 514 && $misplaced == 0}] "$counted pass-through flops, $misplaced outside their channel and third"

    # Scheduler between the bank groups
    set outside 0
    set counted 0
    set bank_x {}
    foreach bank $banks {
        lappend bank_x [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2}]
    }
    set bank_x [lsort -integer $bank_x]
    set gap_x0 [lindex $bank_x 3]
    set gap_x1 [lindex $bank_x 4]
    set bank_top [[[lindex $banks 0] getBBox] yMax]
    foreach inst [$block getInsts] {
        if {[string match u_sched/* [$inst getName]]} {
            incr counted
            lassign [$inst getLocation] x y
            if {$x < $gap_x0 || $x > $gap_x1 || $y > $bank_top} {
                incr outside
            }
        }
    }
    check [expr {$counted > 0 && $outside < 0.02 * $counted}] "$outside of $counted scheduler cells outside the gap between the bank groups"

    # Pin sides
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer x y
        set want north
        if {[string match fill_* $name] || [string match drain_* $name]} {
            set want south
        } elseif {[string match pass_in_* $name]} {
            set want west
        } elseif {[string match pass_out_* $name]} {
            set want east
        } elseif {[regexp {^scan_(in|out)\[([0-7])\]$} $name -> direction chain] && 2 * $chain + 1 < [dict size $tiles]} {
            set want [expr {$chain % 2 ? "east" : "west"}]
        }
        if {$side ne $want} {
            lappend misplaced "$name $side"
        }
        if {[string match pass_* $name] && $layer ni {4 6}} {
            lappend misplaced "$name M$layer"
        }
        if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
            lappend misplaced "clk off the middle"
        }
    }
    check [expr {![llength $misplaced]}] "pin sides ([llength $misplaced] wrong, e.g. [lindex $misplaced 0])"

    # Pass-through pins in line
    set pairs 0
    set apart {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^pass_in(_.*)$} [$bterm getName] -> suffix]} {
            continue
        }
        set partner [$block findBTerm pass_out$suffix]
        if {$partner eq "NULL"} {
            lappend apart "pass_out$suffix missing"
            continue
        }
        incr pairs
        lassign [pin_place $bterm] side layer x y
        lassign [pin_place $partner] partner_side partner_layer partner_x partner_y
        if {$layer != $partner_layer || $y != $partner_y} {
            lappend apart [format "pass_out%s on M%d at %.3f um, pass_in%s on M%d at %.3f um" $suffix $partner_layer \
                [um $partner_y] $suffix $layer [um $y]]
        }
    }
    check [expr {$pairs == 257 && ![llength $apart]}] \
        "$pairs pass-through pin pairs, [llength $apart] not in line (e.g. [lindex $apart 0])"
}

if {$failures} {
    puts "check_floorplan $level: $failures FAILED"
    exit 1
}
puts "check_floorplan $level: all passed"
