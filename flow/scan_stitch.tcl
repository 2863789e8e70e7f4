# Scan chain stitching, run after the first global placement

# SCAN_CHAINS lists groups of "clock first_chain chain_count". The scan flops of each clock are ordered in a
# serpentine over bands of the core and cut into equal chains, so each chain is short wire from flop to flop.
# Chain k runs from scan_in[k] to scan_out[k]. SDFHx has only QN, so every stage inverts the shifted bit.

set block [ord::get_db_block]
set band [expr {[$block getDbUnitsPerMicron] * 5.4}]

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Scan flops by clock
set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set unchained [$inst getName] $inst
    }
}
set total [dict size $unchained]
if {$total == 0} {
    error "scan stitch: no scan flop in the design"
}

foreach {clock first count} $::env(SCAN_CHAINS) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $unchained $name]} {
            set inst [dict get $unchained $name]
            set point [$inst getLocation]
            set row [expr {int([lindex $point 1] / $band)}]
            set x [lindex $point 0]
            if {$row % 2} {
                set x [expr {-$x}]
            }
            lappend flops [list $row $x $inst]
            dict unset unchained $name
        }
    }
    if {[llength $flops] < $count} {
        error "scan stitch: clock $clock has [llength $flops] scan flops for $count chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    # Cut and connect
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set previous [scan_port_net $block "scan_in\[$index\]"]
        foreach entry $members {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $output connect $previous
            }
        }

        # The RTL ties scan_out low, so its tie cell is dropped once the port is taken over
        set port [$block findBTerm "scan_out\[$index\]"]
        if {$port eq "NULL"} {
            error "scan stitch: the design has no port scan_out\[$index\]"
        }
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $port connect $previous
        puts "scan stitch: chain $index on $clock, [llength $members] flops"
    }
}

if {[dict size $unchained]} {
    error "scan stitch: [dict size $unchained] scan flops on no listed clock, e.g. [lindex [dict keys $unchained] 0]"
}
puts "scan stitch: $total flops on chains"
