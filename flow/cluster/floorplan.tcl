# Cluster die, sized from the tile and bank masters

# From south to north the core holds the banks standing upright, a band for the column heads, the tile
# array of four columns with 12 um channels, and a band for the host interface. The array sets the width,
# and the netlist's tile count (TILES) sets its rows.

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc master_size {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no master $name"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The tile's timing comes from its Liberty view, which must be loaded with its LEF
if {[llength [get_lib_cells -quiet */gup_tile]] == 0} {
    error "floorplan: no Liberty view of gup_tile"
}
lassign [master_size $db gup_tile] tile_width tile_height
set tiles 0
foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getName] eq "gup_tile"} {
        incr tiles
    }
}
if {$tiles == 0 || $tiles % 4 || $tiles > 16} {
    error "floorplan: $tiles tiles do not fill rows of four"
}
set rows [expr {$tiles / 4}]
lassign [master_size $db fakeram7_2048x39] bank_width bank_height

set channel 12.0
set edge 12.0
set head_band 24.0
set host_band 24.0
set margin 2.16

# Core on the row grid (0.054 um sites, 0.27 um rows), starting on a multiple of the bank pins' M4 pitch
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_width [snap [expr {4 * $tile_width + 3 * $channel + 2 * $edge}] 0.054]
set core_height [snap [expr {$bank_height + $head_band + $rows * $tile_height + ($rows - 1) * $channel + $host_band}] 2.16]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts "floorplan: $tiles tiles of $tile_width x $tile_height um in $rows rows, die $::env(DIE_AREA)"
