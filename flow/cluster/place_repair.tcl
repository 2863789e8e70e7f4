# Setup repair after legalization

# The stock flow repairs timing only once the tree stands. The top's reset and scheduler nets reach most of
# the die, so they are buffered and sized here already, against the constraints read afresh.
source $::env(GUP_SDC)
estimate_parasitics -placement

# The SDC creates axi_clk on this buffer's output, and the forwarded clock counts from it, so repair leaves it
# as it is.
set_dont_touch [get_cells -hierarchical *u_axi_clk_buf]

source [file dirname [info script]]/scan_enable_tree.tcl

report_worst_slack -max -digits 1
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS_PERCENT) -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
