# Final cells of the tile and the top by kind, as a table for the specification
# Usage: TILE_ODB=tile/6_final.odb CLUSTER_ODB=cluster/6_final.odb [CAPTION=text]
#        openroad -threads 4 -exit -no_init -no_splash scripts/cell_kinds.tcl

foreach name {TILE_ODB CLUSTER_ODB} {
    if {![info exists ::env($name)]} {
        puts "cell_kinds: FAIL, $name is not set"
        exit 1
    }
    if {![file readable $::env($name)]} {
        puts "cell_kinds: FAIL, no file $::env($name)"
        exit 1
    }
}
set caption "Final cells by kind"
if {[info exists ::env(CAPTION)]} {
    set caption $::env(CAPTION)
}
set kinds {logic flops clock hold repair taps ties banks fill}

# Kind of one instance
# Names are the flow's: clkbuf_* and clkload* from the tree builder and the tree scripts, hold* from hold
# repair, place*, wire*, load_slew*, rebuffer*, split*, clone*, input* and output* from repair and port
# buffering, and slew_repeater_* from the third ECO round. A buffer that drives a clock net is a clock
# buffer whatever its name, because the tree's net repair, the port buffers and the RTL's AXI clock buffer
# all put plain buffers on clock nets.
proc kind_of {inst tile_master} {
    set master [$inst getMaster]
    set type [$master getType]
    set cell [$master getName]
    if {[$master isBlock]} {
        if {$cell eq $tile_master} {
            return tile
        }
        return [expr {[string match fakeram* $cell] ? "banks" : ""}]
    }
    switch -- $type {
        CORE_SPACER {
            return fill
        }
        CORE_WELLTAP {
            return taps
        }
        CORE_TIEHIGH -
        CORE_TIELOW {
            return ties
        }
        CORE {
        }
        default {
            return ""
        }
    }

    set leaf [lindex [split [$inst getName] /] end]
    if {[$master isSequential]} {
        return flops
    }
    if {[regexp {^(BUF|INV|CKINV)} $cell]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock
            }
        }
        if {[regexp {^(clkbuf_|clkload|delaybuf_)} $leaf]} {
            return clock
        }
        if {[regexp {^hold\d*$} $leaf]} {
            return hold
        }
        if {[regexp {^(place|wire|load_slew|max_cap|max_length|fanout|rebuffer|split|buffer|input|output|slew_repeater_)\d*$} $leaf]} {
            return repair
        }
    }
    if {[regexp {^clone\d*$} $leaf]} {
        return repair
    }
    if {[regexp {^_\d+_$} $leaf]} {
        return logic
    }
    return ""
}

# Count one database
proc count_kinds {db tile_master} {
    set counts [dict create tile 0]
    foreach kind $::kinds {
        dict set counts $kind 0
    }
    set unknown {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set kind [kind_of $inst $tile_master]
        if {$kind eq ""} {
            lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
            continue
        }
        dict incr counts $kind
    }
    if {[llength $unknown]} {
        puts "cell_kinds: FAIL, [llength $unknown] instances of no known kind in [[[$db getChip] getBlock] getName]:"
        foreach item [lrange $unknown 0 9] {
            puts "  $item"
        }
        exit 1
    }
    return $counts
}

set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_ODB)
set tile_master [[[$tile_db getChip] getBlock] getName]
set tile [count_kinds $tile_db $tile_master]
set cluster_db [odb::dbDatabase_create]
odb::read_db $cluster_db $::env(CLUSTER_ODB)
set top [count_kinds $cluster_db $tile_master]
set tiles [dict get $top tile]
if {$tiles == 0 || [dict get $tile tile] != 0} {
    puts "cell_kinds: FAIL, $tiles instances of $tile_master in the top"
    exit 1
}

# Totals
# Logic includes the flops, so the flop row is a part of it and not added again.
foreach counts {tile top} {
    set sum 0
    foreach kind {logic flops clock hold repair taps ties} {
        incr sum [dict get [set $counts] $kind]
    }
    dict set $counts logic [expr {[dict get [set $counts] logic] + [dict get [set $counts] flops]}]
    dict set $counts total $sum
}
set cluster {}
foreach kind [concat $kinds total] {
    dict set cluster $kind [expr {$tiles * [dict get $tile $kind] + [dict get $top $kind]}]
}

proc number {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,} value
    return $value
}

# Table
set rows {
    logic   "logic and flops"
    flops   "of which flops"
    clock   "clock buffers and inverters"
    hold    "hold cells"
    repair  "repeaters and repair buffers"
    taps    "taps"
    ties    "ties"
    total   "total without fill"
    banks   "SRAM banks"
}
puts ""
puts ".. list-table:: $caption"
puts "   :header-rows: 1"
puts "   :widths: 34 22 22 22"
puts ""
puts "   * - kind"
puts "     - tile"
puts "     - top, own cells"
puts "     - cluster, $tiles tiles and the top"
foreach {kind label} $rows {
    puts "   * - $label"
    foreach counts {tile top cluster} {
        puts "     - [number [dict get [set $counts] $kind]]"
    }
}
puts ""
puts "cell_kinds: fill and decap cells left out: tile [number [dict get $tile fill]], top [number [dict get $top fill]]"
puts "cell_kinds: tile $::env(TILE_ODB), top $::env(CLUSTER_ODB)"
