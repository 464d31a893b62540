# SETUP REPAIR IN FUNCTIONAL MODE
# Only the functional mode runs at 833 ps. The scan and test controls are held
# low here, as in sign-off's functional mode, so that repair leaves their
# fan-out trees alone. The flow's own SDC keeps them free for hold repair.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

global_connect
detailed_placement
optimize_mirroring
utl::info FLW 100 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
