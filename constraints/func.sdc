# TEST PINS
# Functional mode, BIST included, runs with scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps clock gates, synchronized resets and macro enables under the logic's control
set_case_analysis 0 [get_ports test_mode]

source constraints/axt_analyzer.sdc
