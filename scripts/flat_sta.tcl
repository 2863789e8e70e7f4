# Flat timing of the cluster with every tile's netlist and parasitics, at one corner
# Usage: CORNER=slow|fast TOP_DIR=build/signoff/cluster TILE_DIR=build/signoff/tile sta -exit scripts/flat_sta.tcl
# TOP_DIR and TILE_DIR are sign-off run folders, which hold layout/final.v and parasitics/SS.spef or FF.spef.

foreach name {CORNER TOP_DIR TILE_DIR} {
    if {![info exists ::env($name)]} {
        puts "flat_sta: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
    slow { set process SS }
    fast { set process FF }
    default { puts "flat_sta: FAIL, corner $corner"; exit 1 }
}
set inputs [list $::env(TOP_DIR)/layout/final.v $::env(TILE_DIR)/layout/final.v \
    $::env(TOP_DIR)/parasitics/$process.spef $::env(TILE_DIR)/parasitics/$process.spef]
foreach path $inputs {
    if {![file exists $path]} {
        puts "flat_sta: FAIL, $path does not exist"
        exit 1
    }
}

# Cells and the SRAM
# The releases are the platform's own. The kit also ships a later SIMPLE_RVT_FF release, which a wildcard
# read after the flow's and so timed the fast corner with other cells than sign-off.
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                      OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${process}_nldm_220123.lib] {
        set lib $platform/lib/NLDM/asap7sc7p5t_$name
        if {![file exists $lib]} {
            puts "flat_sta: FAIL, $lib does not exist"
            exit 1
        }
        read_liberty -corner default $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

# Netlists and parasitics
read_verilog [lindex $inputs 1]
read_verilog [lindex $inputs 0]
link_design gup_cluster
read_spef [lindex $inputs 2]
set tiles [get_cells -hierarchical -filter "ref_name == gup_tile"]
if {[llength $tiles] == 0} {
    puts "flat_sta: FAIL, no gup_tile instance in the top"
    exit 1
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [lindex $inputs 3]
}
# The routed top's port budgets count from the built tree, as sign-off reads them
set ::clock_tree_built 1
source constraints/cluster_func.sdc
set_propagated_clock [all_clocks]

# Setup and hold between registers
# Port paths are reported and not judged here. Their budgets count from the mean clock arrival at the
# registers, which sign-off takes over the top's own registers with the tiles left out as macros; read flat
# by sta, the same SDC takes the mean over every tile register as well, so the budgets move with the tiles'
# insertion delay. Sign-off judges the port paths on the top.
proc worst_between_registers {side} {
    set registers [all_registers]
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "flat_sta: FAIL, no $side path between registers"
        exit 1
    }
    return $worst
}
set setup [worst_between_registers max]
set hold [worst_between_registers min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -from [all_registers] -to [all_registers] -format full_clock_expanded -digits 1
puts [format "flat_sta: %s tiles %d, ports included: setup WNS %.1f ps hold WNS %.1f ps (not judged)" $corner \
    [llength $tiles] [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "flat_sta: %s tiles %d, between registers: setup WNS %.1f ps hold WNS %.1f ps" $corner [llength $tiles] \
    $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat_sta: FAIL"
    exit 1
}
puts "flat_sta: PASS"
