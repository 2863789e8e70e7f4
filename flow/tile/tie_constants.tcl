# Constants through buffers and inverters

# Synthesis leaves some constants at module edges as a tie cell driving a buffer or an inverter. The
# resizer takes such a net for a constant and never repairs it, but once global placement has removed the
# buffers behind it, one INVx1 drove 29 pins at 377 ps of slew at the slow corner. Each such buffer or
# inverter becomes a tie cell of its output's value, and the tie cells are then spread one per load.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_high [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_low [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set replaced 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)} $master -> kind]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set tie ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] in [list $tie_high $tie_low]} {
                set tie [$iterm getInst]
            }
        }
        if {$tie eq ""} {
            continue
        }

        set high [expr {([$tie getMaster] eq $tie_high) != ($kind eq "INV")}]
        set new_master [expr {$high ? $tie_high : $tie_low}]
        set new_pin [expr {$high ? [lindex $::env(TIEHI_CELL_AND_PORT) 1] : [lindex $::env(TIELO_CELL_AND_PORT) 1]}]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set constant [odb::dbInst_create $block $new_master "${name}_constant"]
        [$constant findITerm $new_pin] connect $output
        if {[llength [$input getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
        }
        incr replaced
        set found 1
    }
}
puts "constants: $replaced buffers and inverters behind tie cells replaced"

foreach cell_and_port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set cell [lindex $cell_and_port 0]
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/[lindex $cell_and_port 1]
}
