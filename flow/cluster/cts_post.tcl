# After the top's clock tree: the AXI divider on a buffer from the clock port's net, then the shared steps

# Dividers at the clock port
# The shared script hangs a divider on the top net of its master's register tree. In the top that net's
# buffer stood 160 ps of wire from the divider at the fast corner (485 ps slew), and the AXI registers were
# clocked 250 ps after the core registers that feed them (run C3). Every register that drives a generated
# clock through buffers and inverters is clocked here from the net of the clock port itself, above every
# buffer of the tree, through one buffer of its own; the floorplan puts the divider beside the clock pin, so
# this is a short branch. The shared script's own divider step then finds that buffer (clkbuf_divider_N) the
# highest tree buffer above the divider and leaves the divider where it is.
proc divider_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc through_buffers {inst} {
    while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set inst [divider_net_driver [[$inst findITerm A] getNet]]
    }
    return $inst
}

set dividers 0
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $source] getInst]
        while {[$inst findITerm A] ne "NULL"} {
            set driver [divider_net_driver [[$inst findITerm A] getNet]]
            if {$driver eq ""} {
                break
            }
            set inst $driver
        }
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK CK}} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        while {[set driver [divider_net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        }
        if {[llength [$net getBTerms]] == 0} {
            error "clock tree: the clock of [$inst getName] does not lead back to a port through buffers"
        }
        # One buffer beside the divider stands between the port net and these registers: sign-off of top
        # run 5 read "clk: drives 3 registers with no tree between" with them on the port net itself.
        incr dividers
        set port_net $net
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
            clkbuf_divider_$dividers]
        set net [odb::dbNet_create [ord::get_db_block] clknet_divider_$dividers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        $clock_pin connect $net
        puts "clock tree: [$inst getName] of [get_property $clock name] on [$net getName] from port net [$port_net getName]"

        # The synchronizer that releases the divider's clear goes on the same net. Clocked from the register
        # tree, its last stage reached the divider's recovery check 400 ps late at SS, and that check had
        # 5.8 ps left after the tree (run C5).
        set stage ""
        set clear [$inst findITerm RESETN]
        if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
            set stage [divider_net_driver [$clear getNet]]
        }
        set stage [through_buffers $stage]
        while {$stage ne "" && [[$stage getMaster] isSequential]} {
            set stage_clock [$stage findITerm CLK]
            $stage_clock disconnect
            $stage_clock connect $net
            puts "clock tree: [$stage getName], which releases the divider's clear, on [$net getName]"
            set data [$stage findITerm D]
            if {$data eq "NULL" || [$data getNet] eq "NULL"} {
                break
            }
            set stage [through_buffers [divider_net_driver [$data getNet]]]
        }
    }
}
if {$dividers == 0} {
    error "clock tree: no divider found behind a generated clock"
}

source [file dirname [info script]]/tree_repair.tcl

source [file dirname [info script]]/../cts_post.tcl
