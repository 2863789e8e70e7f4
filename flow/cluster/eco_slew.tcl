# Clock and signal slew, in the second ECO round (sourced by eco.tcl with ECO_REPAIR_SLEW = 1)
# Sign-off of E1 read 92 pins over the 320 ps slew limit at SS: the bank clock buffers (up to 564 ps), which
# hang four to a trunk net beside a leaf buffer, the leaf buffers on those and a few other trunk nets, and
# signal nets that no repair saw after routing (output ports, tile outputs into the stations). Each trunk net
# that feeds bank clock buffers gives them a driver of their own beside them, each clock driver whose loads
# still break the limit is sized up, and repair_design mends the signal nets.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set before_slew [slew_violators]
puts "eco: [llength $before_slew] pins over the slew limit at SS"
set groups {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_bank_* [$inst getName]] && ![string match clkbuf_bank_drv_* [$inst getName]]} {
        dict lappend groups [[[$inst findITerm A] getNet] getName] $inst
    }
}
set count 0
dict for {net_name insts} $groups {
    # Only a trunk net whose bank buffers break the limit gets a driver of its own, since the driver
    # delays those banks' clock by a buffer
    set over 0
    foreach inst $insts {
        if {[lsearch -exact $before_slew "[$inst getName]/A"] >= 0} {
            set over 1
        }
    }
    if {!$over} {
        continue
    }
    set pins {}
    set sx 0
    set sy 0
    foreach inst $insts {
        lappend pins [get_pins [$inst getName]/A]
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    incr count
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sx / [llength $insts] / double($dbu)}]
    set y [expr {$sy / [llength $insts] / double($dbu)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_bank_drv_$count -net_name clknet_bank_drv_$count
    # insert_buffer may append a number to the names given, so the new net is found from a load
    set new_net [[[lindex $insts 0] findITerm A] getNet]
    $new_net setSigType CLOCK
    puts "eco: [$new_net getName] drives [llength $insts] bank clock buffers from $net_name"
}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach pin [slew_violators] {
    if {![string match clkbuf_* $pin]} {
        continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUFx* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
                puts "eco: [$driver getName] [[$driver getMaster] getName] to BUFx16f for $pin"
                $driver swapMaster $master
            }
        }
    }
}
# The margin is wider than the flow's 20%: a repair buffer of E2 (wire26825, BUFx2) drove 92 um that the
# full detailed route made slower than estimated, and sign-off read 418 ps at its loads.
# repair_design judges nets by estimated parasitics and ignores the extracted ones. With none estimated it
# took wire loads, that is no wire, and left an INVx1 driving 34 loads at 495 ps (run 5, g_tile[8].u_station
# net _0373_), so the wires are estimated from placement for this step and the extracted ones read again
# after it.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 20
parasitics 5_4_eco_before 0

# Drivers that repair_design left
# repair_design passed over some nets whose loads stayed over the limit (an INVx1 driving 34 loads in each
# station of the top row, run 5). Each remaining signal driver is sized up within its family, one drive
# strength at a time, until its loads are under the limit by the same margin.
proc stronger_masters {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive fast suffix]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set cells [get_lib_cells -quiet */[$other getName]]
            if {[regexp "^${family}x(\[0-9\]+)${fast}_${suffix}\$" [$other getName] -> other_drive]
                && $other_drive > $drive && [llength $cells] && ![get_property [lindex $cells 0] dont_use]} {
                lappend found [list $other_drive $other]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set sized {}
foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach driver_iterm [$net getITerms] {
        if {![$driver_iterm isOutputSignal]} {
            continue
        }
        set driver [$driver_iterm getInst]
        if {[[$driver getMaster] isBlock] || [lsearch -exact $sized $driver] >= 0} {
            continue
        }
        set from [[$driver getMaster] getName]
        foreach stronger [stronger_masters [$driver getMaster]] {
            $driver swapMaster $stronger
            if {[get_property [get_pins $pin] slew_max] < 320 * (1 - $slew_margin / 100.0)} {
                break
            }
        }
        if {[[$driver getMaster] getName] ne $from} {
            puts [format "eco: %s %s to %s, %s at %.0f ps" [$driver getName] $from [[$driver getMaster] getName] \
                $pin [get_property [get_pins $pin] slew_max]]
            lappend sized $driver
        }
    }
}
puts "eco: [llength $sized] signal drivers sized up, [llength [slew_violators]] pins over the slew limit at SS"
