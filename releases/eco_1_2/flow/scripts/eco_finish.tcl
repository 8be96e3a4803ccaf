# The routed database, filled since the repair, is saved for the final report
# with the constraints as they stand behind the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 7_4_route.odb 7_0_start.sdc
set_propagated_clock [all_clocks]
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
