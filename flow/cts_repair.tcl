# CONSTRAINTS BEHIND THE TREE
# Port delays follow the mean register arrival once the clocks propagate,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# REPAIR
# Setup and hold at the slow and fast corners together. HOLD_SLACK_MARGIN
# keeps a little over 0.1 ns at the SRAM inputs, whose hold rises steeply
# with the input slew.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
