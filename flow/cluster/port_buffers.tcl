# Pass-through output buffers at their pins

# Port buffering puts each output buffer beside the register that drives it, and global placement leaves it
# there, because either end of a two-pin chain is as short. The pass_out buffers stood 94 to 144 um from
# their pins, and the ports, which have no slew limit for repair to see, read up to 426.8 ps at SS in the
# routed top of release 1.1. Each buffer moves to its pin before repair, so that the long wire ends at the
# buffer's input, where repair and sign-off check the slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x1 [[$block getCoreArea] xMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ports 0
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match pass_out_* [$bterm getName]]} {
        continue
    }
    incr ports
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]]} {
            error "port buffers: [$bterm getName] is driven by [$buffer getName] ([$master getName]), not a buffer"
        }
        set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
        $buffer setLocation [expr {$core_x1 - [$master getWidth]}] [expr {$pin_y - $row_height / 2}]
        incr moved
    }
}
if {$ports == 0 || $moved != $ports} {
    error "port buffers: $moved buffers found for $ports pass_out ports"
}
puts "port buffers: $moved pass_out buffers moved to their pins"
