# Ahead of the clock tree

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which M5 beats by more than half.
set_wire_rc -clock -layer M5

# Bank clocks off the tree
# The tree builder would give the banks a macro tree of their own, clocked well ahead of their registers.
# Their clock pins are taken off here and hung on the register tree once it stands.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "clock tree: [$inst getName] has no clock"
        }
        lappend ::bank_clock_pins [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "clock tree: [llength $::bank_clock_pins] bank clock pins held off the tree"

# Generated clock drivers fixed
# The tree builder clones a clock root's driving cell for each far cluster of its sinks, and then builds no
# tree below the clones: a divided clock's buffer so drove 65 registers over 360 um with 420 ps of skew.
# A fixed driver is never cloned.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $source] getInst]
        $inst setPlacementStatus FIRM
        puts "clock tree: [$inst getName] fixed, driving [get_property $clock name]"
    }
}
