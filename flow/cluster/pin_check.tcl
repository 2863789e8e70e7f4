# Pins at risk of DRT-1231 in an ECO round's detailed route (make cluster-pin-check)
#
# The third round's route stops on DRT-1231 ("Pin ... does not have access point") at pins of nets that the
# round did not touch (runs/cluster_pin_access.rst). The router raises it in FlexDRWorker::initNet_term when
# a pin that an existing wire joins inside a worker's route box has no access point inside that box. The
# pins it named each lie across a line of the router's cell grid, with their access points on one side and
# the end of a wire of their net, left by an earlier route, on the line itself.
#
# This session reads the database that the round routes (PIN_CHECK_DB) and writes, into PIN_CHECK_OUT,
# its DEF (the wires) and a table of every pin on a net with a wire: instance, pin, net, bounding box and
# preferred access points, in the database units of the DEF. scripts/pin_check.py then names the pins at
# risk. Nothing is written back to the database.

foreach name {PIN_CHECK_DB PIN_CHECK_OUT} {
    if {![info exists ::env($name)]} {
        error "pin_check: $name is not set"
    }
}
set out $::env(PIN_CHECK_OUT)
read_db $::env(PIN_CHECK_DB)
set block [ord::get_db_block]

# The router's cell grid is the global router's (DRT-0176 prints the same lines)
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "pin_check: the database has no cell grid"
}
set channel [open $out/grid.txt w]
puts $channel "x [join [$grid getGridX] { }]"
puts $channel "y [join [$grid getGridY] { }]"
close $channel

# An access point is stored relative to its master; the instance's origin and orientation place it
proc place_point {inst point} {
    lassign [$inst getOrigin] ox oy
    lassign $point x y
    switch [$inst getOrient] {
        R0 { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
        MX { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
        MY { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
        R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
        default { error "pin_check: [$inst getName] has orientation [$inst getOrient], which this check does not place" }
    }
}

set channel [open $out/pins.tsv w]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$iterm getBBox]
        set aps {}
        foreach ap [$iterm getPrefAccessPoints] {
            lappend aps [join [place_point $inst [$ap getPoint]] ,]
        }
        puts $channel [join [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $aps { }]] "\t"]
        incr count
    }
}
close $channel
puts "pin_check: $count pins on nets with a wire"
file delete -force $out/wires.def
write_def $out/wires.def
if {![file exists $out/wires.def]} {
    error "pin_check: wires.def was not written"
}
