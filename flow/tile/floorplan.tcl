# Tile floorplan after the core is sized

# The register file is fenced in the middle of the core and the FMA beside it, on the side away from the
# link pins (east edge), because the three read ports and the result write are the densest nets of the tile.
# The link port follows its pins, and the sequencer, ROM and seed tables fill the west side. Both regions are
# inclusive, so other cells may also sit inside them, and they hold only until detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Instance of a module in the synthesized netlist
proc module_instance {module} {
    set netlist [lindex [lsort [glob -nocomplain $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_synth.v]] 0]
    if {$netlist eq ""} {
        error "floorplan: no synthesized netlist in $::env(RESULTS_DIR)"
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    set pattern [string map [list MODULE $module] {^\s*\\?MODULE(?:\$\S*)?\s+\\?(\S+)\s*\(}]
    set found [regexp -all -inline -line $pattern $text]
    if {[llength $found] != 2} {
        error "floorplan: expected one instance of $module, found [expr {[llength $found] / 2}]"
    }
    return [lindex $found 1]
}

# Cells and cell area under an instance
proc members {block prefix} {
    set cells {}
    set area 0
    foreach inst [$block getInsts] {
        if {[string first "$prefix/" [$inst getName]] == 0} {
            lappend cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    if {![llength $cells]} {
        error "floorplan: no cells under $prefix"
    }
    return [list $cells $area]
}

# Fence a group of cells in a box snapped to rows
proc fence {block name cells box row_height site_width} {
    lassign $box x0 y0 x1 y1
    set x0 [expr {int(ceil($x0 / double($site_width))) * $site_width}]
    set x1 [expr {int($x1 / $site_width) * $site_width}]
    set y0 [expr {int($y0 / $row_height) * $row_height}]
    set y1 [expr {int(ceil($y1 / double($row_height))) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x0)}] $y0 [expr {int($x1)}] $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "floorplan: %s %d cells in (%.2f %.2f) (%.2f %.2f) um" $name [llength $cells] \
        [expr {$x0 / double([$block getDbUnitsPerMicron])}] [expr {$y0 / double([$block getDbUnitsPerMicron])}] \
        [expr {$x1 / double([$block getDbUnitsPerMicron])}] [expr {$y1 / double([$block getDbUnitsPerMicron])}]]
}

# Scan flops first, because the swap rebuilds the flop instances
source $::env(SCAN_SWAP_TCL)

# Constant nets
source $::env(TIE_CONSTANTS_TCL)

# Register file in the middle, FMA to the west of it
# The pair is centred on the core, at the height of a square register file unless that makes it too wide.
# Each fence is filled to 60%, which leaves room for the buffers that repair adds inside it.
set fill 0.60
lassign [members $block [module_instance gup_rf]] rf_cells rf_area
lassign [members $block [module_instance gup_fma]] fma_cells fma_area
set core_width [expr {[$core xMax] - [$core xMin]}]
set height [expr {sqrt($rf_area / $fill)}]
if {($rf_area + $fma_area) / $fill / $height > 0.9 * $core_width} {
    set height [expr {($rf_area + $fma_area) / $fill / (0.9 * $core_width)}]
}
set rf_width [expr {$rf_area / $fill / $height}]
set fma_width [expr {$fma_area / $fill / $height}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set west [expr {$center_x - ($rf_width + $fma_width) / 2}]
set south [expr {$center_y - $height / 2}]
set north [expr {$center_y + $height / 2}]
fence $block fma $fma_cells [list $west $south [expr {$west + $fma_width}] $north] $row_height $site_width
fence $block register_file $rf_cells [list [expr {$west + $fma_width}] $south [expr {$west + $fma_width + $rf_width}] $north] $row_height $site_width
