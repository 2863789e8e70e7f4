# Scan flop swap, run on the floorplan before taps and grid

# Every DFFHQNx1..3 becomes the SDFHx cell of the same drive and Vt. Both store the inverse of D and drive it
# on QN, so the function is kept and only SE and SI are new. The instance is rebuilt rather than given a new
# master, because the two masters have different pin lists. Instances that match SCAN_EXCLUDE keep their plain
# flop (divider and synchronizers), so no chain passes through a clock or a metastable stage.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]L?)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}
puts "scan swap: $swapped flops swapped, $kept kept by SCAN_EXCLUDE"
