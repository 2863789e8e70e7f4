# Threshold-voltage share of the standard cells in a placed or routed level
# Usage: ODB=level.odb [MAX_SLVT_PCT=35] openroad -exit -no_init -no_splash scripts/vt_share.tcl

foreach name {ODB} {
    if {![info exists ::env($name)]} {
        puts "vt_share: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "vt_share: FAIL, $::env(ODB) does not exist"
    exit 1
}
set limit 35.0
if {[info exists ::env(MAX_SLVT_PCT)]} {
    set limit $::env(MAX_SLVT_PCT)
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Count logic cells by flavour
# Taps, fillers and decaps carry no logic, so they are left out of both counts.
array set count {R 0 L 0 SL 0}
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        incr count($flavour)
    } else {
        incr other
    }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0 || $other > 0} {
    puts "vt_share: FAIL, $total cells of a known flavour and $other of none"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "vt_share: cells %d, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.1f%%)" \
    $total $count(R) $count(L) $count(SL) $share $limit]
if {$share > $limit} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
