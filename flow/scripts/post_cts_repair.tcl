# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds once the tree is built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# SETUP, FUNCTIONAL MODE
repair_timing_helper -setup

# HOLD, SCAN AND TEST CONTROLS FREE
# With the controls free, the shift paths from QN to SI get hold repair too.
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement
