# Banks, tiles and pass-through stages

# Banks stand upright along the south edge in mirrored pairs, so the pins of a pair face one 12 um channel
# for their ECC stages and hold buffers. Banks 0 to 3 sit west of the scheduler and crossbar, banks 4 to 8
# east of it, and the ninth bank faces a channel of its own at the east end. The tiles form an array of four
# columns above them, tile t at row t / 4 and column t % 4, and columns 1 and 3 are mirrored, so the link pins of
# columns 0 and 1, and of 2 and 3, face the channel between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel 12.0
set head_band 24.0

proc indexed {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            if {![regexp $pattern [$inst getName] -> index]} {
                error "macros: no index in [$inst getName]"
            }
            dict set found $index $inst
        }
    }
    return $found
}

# Banks
set banks [indexed $block fakeram7_2048x39 {g_bank\\?\[(\d+)\\?\]}]
if {[dict size $banks] != 9} {
    error "macros: expected 9 banks, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]

# West of the middle: pairs (0 1) and (2 3). East: pairs (4 5) and (6 7), then bank 8 with its channel.
set slots {}
set x $core_x0
foreach {left right} {0 1 2 3} {
    lappend slots $left $x MY $right [expr {$x + $bank_width + $channel}] R0
    set x [expr {$x + $pair_width}]
}
set x [expr {$core_x1 - $bank_width - $channel - 2 * $pair_width}]
foreach {left right} {4 5 6 7} {
    lappend slots $left $x MY $right [expr {$x + $bank_width + $channel}] R0
    set x [expr {$x + $pair_width}]
}
lappend slots 8 $x MY

foreach {index x orient} $slots {
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Tiles
# Rows of tiles start on the M6 track grid, so the tiles' M6 pins land on the top's tracks. The row step is
# rounded down to that grid, which keeps every channel at 12 um or a little less.
set tiles [indexed $block gup_tile {g_tile\\?\[(\d+)\\?\]}]
if {[dict size $tiles] == 0 || [dict size $tiles] % 4} {
    error "macros: [dict size $tiles] tiles do not fill rows of four"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set track 0.064
set column_step [expr {floor(($tile_width + $channel) / $track) * $track}]
set row_step [expr {floor(($tile_height + $channel) / $track) * $track}]
set array_x [expr {($core_x0 + $core_x1) / 2 - (3 * $column_step + $tile_width) / 2}]
set array_x [expr {floor($array_x / $track) * $track}]
set array_y [expr {ceil(($core_y0 + $bank_height + $head_band) / $track) * $track}]
dict for {index inst} $tiles {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {$array_x + $column * $column_step}]
    set y [expr {$array_y + $row * $row_step}]
    set orient [expr {$column % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Scan flops, before any cell joins a group, because the swap rebuilds the flop instances
source $::env(SCAN_SWAP_TCL)

# Cells and cell area whose names match a regular expression
proc members {block pattern} {
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return [list $cells $area]
}

# Inclusive region on whole rows and sites
proc fence {block name cells x0 y0 x1 y1} {
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {int(ceil($x0 * $dbu / $site_width)) * $site_width}]
    set x1 [expr {int(floor($x1 * $dbu / $site_width)) * $site_width}]
    set y0 [expr {int(ceil($y0 * $dbu / $row_height)) * $row_height}]
    set y1 [expr {int(floor($y1 * $dbu / $row_height)) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "macros: %s, %d cells in (%.2f %.2f) (%.2f %.2f) um" $name [llength $cells] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Scheduler
# It takes the middle of the gap between the two bank groups, half way up the banks. The fabric unit
# stays free below it, next to the fill and drain pins, and the crossbar above it, next to the column heads.
# Fences are filled to 40%, below the placement density, so the placer can spread their cells and repair
# has room for its buffers. At 60% global placement stalled at an overflow of 0.9.
set fill 0.4
set west_end $core_x0
set east_start $core_x1
dict for {index inst} $banks {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$index <= 3} {
        set west_end [expr {max($west_end, $x1)}]
    } else {
        set east_start [expr {min($east_start, $x0)}]
    }
}
lassign [members $block {^u_sched/}] sched_cells sched_area
if {![llength $sched_cells]} {
    error "macros: no scheduler cells under u_sched"
}
set gap_x0 [expr {$west_end + $channel / 2}]
set gap_x1 [expr {$east_start - $channel / 2}]
set sched_height [expr {$sched_area / $dbu / $dbu / $fill / ($gap_x1 - $gap_x0)}]
set sched_y0 [expr {$core_y0 + ($bank_height - $sched_height) / 2}]
fence $block scheduler $sched_cells $gap_x0 $sched_y0 $gap_x1 [expr {$sched_y0 + $sched_height}]

# Pass-through stages
# Group h of the bus (86, 86 and 85 bits with the valid) crosses in the channel above tile row h, which for
# the top row of a three-row array is the lower part of the host band. Its first stage is fenced at one
# third of the core width and its second at two thirds, clear of the macro halos.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
for {set group 0} {$group < 3} {incr group} {
    set bottom [expr {$array_y + $group * $row_step + $tile_height + $halo}]
    set top [expr {$array_y + ($group + 1) * $row_step - $halo}]
    foreach stage {1 2} {
        lassign [members $block "^u_pass/group${group}_stage${stage}\\\\?\\\["] cells area
        if {[llength $cells] < 85} {
            error "macros: pass-through group $group stage $stage has [llength $cells] flops"
        }
        set width [expr {$area / $dbu / $dbu / 0.35 / ($top - $bottom)}]
        set center [expr {$core_x0 + ($core_x1 - $core_x0) * $stage / 3.0}]
        fence $block pass_${group}_${stage} $cells [expr {$center - $width / 2}] $bottom [expr {$center + $width / 2}] $top
    }
}

# Host interface
# The AXI front end and the divider that clocks it sit in the upper half of the host band, above the
# pass-through fences and beside the AXI pins in the middle of the north edge. Unfenced, global placement
# split the AXI registers between the host band and the register block 400 um south of it, so the AXI
# clock tree spanned both (AXI registers 250 ps after the core registers at the fast corner, hold -137.7 ps
# on the core-to-AXI paths, run C3) and the response select crossed the core twice. Together, the AXI clock
# has a compact tree next to the clock pin, and the 2-cycle AXI port budgets carry the distance instead.
lassign [members $block {^u_axi/}] host_cells host_area
if {[llength $host_cells] < 90} {
    error "macros: [llength $host_cells] AXI front end cells, expected at least its 92 registers"
}
# The divider chain, found from the clock buffer back through its inverter to the flop
set chain_inst [$block findInst u_clkrst/u_axi_clk_buf]
if {$chain_inst eq "NULL"} {
    error "macros: no u_clkrst/u_axi_clk_buf"
}
for {set step 0} {$step < 3 && $chain_inst ne ""} {incr step} {
    lappend host_cells $chain_inst
    set master [$chain_inst getMaster]
    set host_area [expr {$host_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isSequential]} {
        break
    }
    set next ""
    foreach iterm [[[$chain_inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set next [$iterm getInst]
        }
    }
    set chain_inst $next
}
if {![[[lindex $host_cells end] getMaster] isSequential]} {
    error "macros: no divider flop behind u_clkrst/u_axi_clk_buf"
}
set row_count [expr {[dict size $tiles] / 4}]
set host_top [expr {$core_y1 - 0.5}]
set host_bottom [expr {$array_y + ($row_count - 1) * $row_step + $tile_height + $channel + $halo}]
set host_width [expr {$host_area / $dbu / $dbu / $fill / ($host_top - $host_bottom)}]
# The AXI pins take the north edge west of the clock pin, which stands in the middle
set host_center [expr {($core_x0 + $core_x1) / 2 - $host_width / 2 - 2}]
fence $block host $host_cells [expr {$host_center - $host_width / 2}] $host_bottom [expr {$host_center + $host_width / 2}] $host_top
