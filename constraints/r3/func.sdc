# TEST PINS
# Functional mode, BIST included, runs with scan shift off
set_case_analysis 0 [get_ports scan_en]
# The flow's shift-period bound on scan_en is left out while scan_en is held
set ::scan_en_held 1
# Functional mode keeps clock gates, synchronized resets and macro enables under the logic's control
set_case_analysis 0 [get_ports test_mode]

source constraints/r3/axt_analyzer.sdc
