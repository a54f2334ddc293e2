# GLOBAL ROUTES
# global_route stops with an error where an edge stays over capacity, so a
# channel that would overflow fails here
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt
puts "check global routes of the placed design: no overflow"
