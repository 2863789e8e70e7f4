# Port register skew of the tree at SS, from the clock nets that flow/cluster/tree_route.tcl routed alone
#
# Each port register's clock arrival is read with the slow corner alone, from parasitics extracted from the
# routed clock nets, and compared with the mean of the port registers of its own clock tree (the net at the
# tree's root). The limit is sign-off's for ASAP7: 5% of the clock's period, or 30 ps if that is more. The
# divider and the synchronizer of its clear, which cts_post.tcl clocks from the clock port through a buffer
# of their own (clkbuf_divider_N), are sources of a generated clock, not port registers of a tree, and are
# left out. The script fails when a port register lies beyond the limit, when none is found, or when an
# input is missing. It is a judge of the tree ahead of routing, not a sign-off check: the routed top's
# other nets still move the clock wires.
#
# Inputs: TREE_CHECK_OUT (the folder that tree_route.tcl wrote). Writes arrivals.txt there.

if {![info exists ::env(TREE_CHECK_OUT)]} {
    error "tree_skew: TREE_CHECK_OUT is not set"
}
set out $::env(TREE_CHECK_OUT)
foreach file [list $out/routed.odb $out/port_registers.txt] {
    if {![file readable $file]} {
        error "tree_skew: no file $file"
    }
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $out/routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/clock.spef
read_spef $out/clock.spef
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(GUP_SDC)
read_spef $out/clock.spef

set block [ord::get_db_block]
proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc skew_root {net} {
    while {[set driver [skew_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

set file [open $out/port_registers.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set groups {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "tree_skew: no instance $name"
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set leaf [skew_driver [$clock getNet]]
    if {$leaf eq "" || [string match clkbuf_divider_* [$leaf getName]]} {
        continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "tree_skew: $name has no clock arrival"
    }
    lassign [$inst getLocation] x y
    dict lappend groups [skew_root [$clock getNet]] [list $name $arrival [$leaf getName] $x $y]
}
if {[dict size $groups] == 0} {
    error "tree_skew: no port register on a clock tree"
}
set period [get_property [lindex [all_clocks] 0] period]
set limit [expr {max(0.05 * $period, 30.0)}]
set failures 0
set file [open $out/arrivals.txt w]
dict for {root members} $groups {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
    }
    set mean [expr {$sum / [llength $members]}]
    set sorted [lsort -real -index 1 $members]
    set over 0
    foreach member $sorted {
        lassign $member name arrival leaf x y
        set offset [expr {$arrival - $mean}]
        puts $file [format "%-16s %-56s %7.1f %+7.1f %-28s %7.1f %7.1f" $root $name $arrival $offset $leaf \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        if {abs($offset) > $limit} {
            incr over
        }
    }
    lassign [lindex $sorted 0] early_name early
    lassign [lindex $sorted end] late_name late
    puts [format "tree_skew: %s: %d port registers, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s), %d beyond %.1f ps" \
        $root [llength $members] $mean [expr {$early - $mean}] $early_name [expr {$late - $mean}] $late_name $over $limit]
    incr failures $over
}
close $file
if {$failures} {
    puts "tree_skew: FAIL, $failures port registers beyond the limit"
    exit 1
}
puts "tree_skew: PASS"
