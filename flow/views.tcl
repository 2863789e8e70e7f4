# Timing and abstract views of a hardened level, one corner a session

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
# A level with macros lists the corner's cells and macro views together
if {[info exists ::env([string toupper $corner]_LIB_FILES)]} {
    set libraries [string toupper $corner]_LIB_FILES
}
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed stage reads its extracted SPEF, which must be in place before the SDC measures the tree's mean
# arrival. It is read again after the SDC, because the SDC's set_load is timed wrongly until then.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
set extracted [file exists $spef]
if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Constraints without a driving cell
# write_timing_model would count the clock port's driver into every arc.
set ::env(WRITE_TIMING_VIEWS) 1
if {[string match {[4-6]_*} $::env(VIEW_STAGE)]} {
    set ::clock_tree_built 1
}
source $::env(GUP_SDC)
if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# A level whose config reads macro views from VIEWS_DIR writes its own elsewhere
set out $::env(VIEWS_DIR)
if {[info exists ::env(VIEWS_OUT)]} {
    set out $::env(VIEWS_OUT)
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
