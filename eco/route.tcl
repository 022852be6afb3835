# FUNCTIONAL ECO: FIRST ROUTE
# Routes the nets that the patch, the scan chains and the clock changed, against the signed-off
# layout, and leaves every other wire as it was. Reads 4_clock.odb and writes 5_1_eco_route.odb,
# which a session of its own extracts before the repair.
source [file join [file dirname [file normalize [info script]]] functional.tcl]
set eco_database 4_clock.odb
source $::env(TCAM_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]

set start [eco_block $::env(RESULTS_DIR)/$::env(TCAM_ECO_START)]
puts "ECO route: [eco_strip_changed_nets $block $start] nets to route"
eco_route $block 5_1_eco_route
check_antennas -report_file $::env(REPORTS_DIR)/5_1_eco_route_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_route.odb
