# Parasitics of a signed-off layout at a corner that sign-off did not extract
# HANDOFF_ODB HANDOFF_PLATFORM HANDOFF_OUT openroad -exit -no_init scripts/handoff/extract.tcl

foreach name {HANDOFF_ODB HANDOFF_PLATFORM HANDOFF_OUT} {
    if {![info exists ::env($name)]} {
        error "extract: $name is not set"
    }
}
read_db $::env(HANDOFF_ODB)

# Via resistance
# The kit's via resistances stand in setRC.tcl, which sign-off's extraction also applies. Its values are in
# the kit's Liberty units, so one of its Liberty files is read first.
read_liberty [lindex [lsort [glob $::env(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]] 0]
source $::env(HANDOFF_PLATFORM)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "extract: [$layer getName] [$layer getResistance] ohm"
    }
}

# ASAP7 has one rule set, so every corner is extracted with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_PLATFORM)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)

# Divider
# The flattened layout keeps '/' inside its instance names, so the SPEF takes '|' as its divider, as sign-off's
# files do. With '/', a reader would look for those names in a hierarchy.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "extract: no divider line in $::env(HANDOFF_OUT)"
}
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
