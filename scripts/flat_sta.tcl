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
foreach flavour {RVT LVT SLVT} {
    foreach pattern [list AO_${flavour}_${process}_nldm_*.lib.gz INVBUF_${flavour}_${process}_nldm_*.lib.gz \
                         OA_${flavour}_${process}_nldm_*.lib.gz SIMPLE_${flavour}_${process}_nldm_*.lib.gz \
                         SEQ_${flavour}_${process}_nldm_*.lib] {
        foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$pattern] {
            read_liberty -corner default $lib
        }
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

# Setup and hold
# In the SDC's time unit (ps); worst_slack_cmd gives seconds
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "flat_sta: %s tiles %d setup WNS %.1f ps hold WNS %.1f ps" $corner [llength $tiles] $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat_sta: FAIL"
    exit 1
}
puts "flat_sta: PASS"
