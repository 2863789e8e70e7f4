# Tile pins

# Every pin sits at the middle of the east edge on M6. Tiles of columns 1 and 3 are placed mirrored, so each
# pair of columns faces the channel that carries its column buses. The clock pin takes the centre of the band,
# the down bus and the inputs the half below it, the up bus and scan outputs the half above.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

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

proc band {middle from to} {
    return [format "right:%.3f-%.3f" [expr {$middle + $from}] [expr {$middle + $to}]]
}

set_io_pin_constraint -pin_names [port_names $block clk] -region [band $middle -1.0 1.0]
set_io_pin_constraint -group -order -region [band $middle -16.0 -1.5] \
    -pin_names [port_names $block {dn_* up_ready rst_n scan_en scan_in*}]
set_io_pin_constraint -group -order -region [band $middle 1.5 10.0] \
    -pin_names [port_names $block {up_valid up_kind* up_data* scan_out*}]
