# Register file table of the routed tile: area, and worst setup slack into each read port's operand register
# Usage: ODB=6_final.odb SDC=6_final.sdc SPEF=6_final.spef [OUT=table.rst] openroad -exit -no_init -no_splash scripts/rf_table.tcl

foreach name {ODB SDC SPEF} {
    if {![info exists ::env($name)]} {
        puts "rf_table: FAIL, $name is not set"
        exit 1
    }
    if {![file exists $::env($name)]} {
        puts "rf_table: FAIL, $::env($name) does not exist"
        exit 1
    }
}

# Slow corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    if {![string match "u_rf/*" [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[$master isSequential]} {
        incr flops
    }
}
if {$cells == 0} {
    puts "rf_table: FAIL, no cell of u_rf in the database"
    exit 1
}
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set tile_area [expr {$tile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Worst slack per read port
set rows {}
foreach port {a b c} {
    set pins [get_pins -quiet "u_rf/operand_${port}*/D"]
    if {[llength $pins] != 32} {
        puts "rf_table: FAIL, port $port has [llength $pins] operand register inputs, not 32"
        exit 1
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        puts "rf_table: FAIL, no timed path into port $port"
        exit 1
    }
    set slack [expr {[get_property [lindex $path 0] slack]}]
    set start [get_full_name [get_property [lindex $path 0] startpoint]]
    lappend rows [list $port $slack $start]
}

# Table
set lines {}
lappend lines [format "Register file of the routed tile: 48 words of 32 bits, three read and two write ports"]
lappend lines ""
lappend lines "=====================  ==========="
lappend lines "item                   value"
lappend lines "=====================  ==========="
lappend lines [format "%-21s  %.1f um2" "cell area" $area]
lappend lines [format "%-21s  %.1f %%" "share of tile cells" [expr {100.0 * $area / $tile_area}]]
lappend lines [format "%-21s  %d" "cells" $cells]
lappend lines [format "%-21s  %d" "flops" $flops]
foreach row $rows {
    lappend lines [format "%-21s  %+.1f ps" "read port [string toupper [lindex $row 0]] slack" [lindex $row 1]]
}
lappend lines "=====================  ==========="
foreach line $lines {
    puts $line
}
foreach row $rows {
    puts [format "rf_table: port %s worst path from %s" [string toupper [lindex $row 0]] [lindex $row 2]]
}
if {[info exists ::env(OUT)]} {
    set file [open $::env(OUT) w]
    puts $file [join $lines "\n"]
    close $file
}
puts "rf_table: PASS"
