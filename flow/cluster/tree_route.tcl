# Clock nets of the built tree routed alone, to judge the tree before the top is routed
#
# Estimates from placement misjudged the long clock wires of the top: after the tree of run 7 they put the
# u_pass port registers at the top edge within 25 ps of the mean, and the routed top read them 35 to 52 ps
# late. Routing every net takes an hour, so this script routes only the clock nets on a copy of the tree
# stage's database, and flow/cluster/tree_skew.tcl then times the clock arrival at the port registers from
# the extracted wires. Every other signal net is marked special, which the global and detailed routers pass
# over; the copy is never read by the flow.
#
# Inputs: TREE_CHECK_DB (the tree stage's database), TREE_CHECK_OUT (a folder of its own). Writes
# routed.odb and port_registers.txt there.

foreach name {TREE_CHECK_DB TREE_CHECK_OUT} {
    if {![info exists ::env($name)]} {
        error "tree_route: $name is not set"
    }
}
read_db $::env(TREE_CHECK_DB)
set out $::env(TREE_CHECK_OUT)
set block [ord::get_db_block]

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Port registers: the registers next to a data port, found by walking the netlist from each port through
# combinational cells, as the third ECO round finds them (the scan enable, the resets and the clock left out)
set skip_ports {scan_en rst_n s_axi_aresetn clk}
set port_registers {}
set visited {}
set frontier {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    lappend frontier [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net direction
        set key "[$net getName]/$direction"
        if {[dict exists $visited $key]} {
            continue
        }
        dict set visited $key 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    dict set port_registers [$inst getName] 1
                } elseif {![$master isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [list [$input getNet] OUTPUT]
                        }
                    }
                }
            } elseif {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] ni {CLK SE}} {
                        dict set port_registers [$inst getName] 1
                    }
                } elseif {![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] INPUT]
                        }
                    }
                }
            }
        }
    }
    set frontier $next
}
if {[dict size $port_registers] == 0} {
    error "tree_route: no port register found"
}
set file [open $out/port_registers.txt w]
puts $file [join [dict keys $port_registers] "\n"]
close $file
puts "tree_route: [dict size $port_registers] port registers"

# Clock nets: every net on the way from a clock pin up through buffers and inverters
set clock_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {CLK clk}} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
            dict set clock_nets [$net getName] 1
            set driver [tree_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
}
set passed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
        $net setSigType CLOCK
    } else {
        # Destroying these nets instead stopped the global router (ORD-2008)
        $net setSpecial
        incr passed
    }
}
puts "tree_route: [dict size $clock_nets] clock nets routed, $passed other nets left unrouted"

set_thread_count $::env(NUM_CORES)
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
}
pin_access
global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -verbose 1 -droute_end_iter 8 -output_drc $out/drc.rpt
write_db $out/routed.odb
