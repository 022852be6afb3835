# FUNCTIONAL ECO: FIRST ROUTE
# Routes the nets that the patch, the scan chains and the clock changed, against the signed-off
# layout, and leaves every other wire as it was. Hold is repaired first on the release's own
# extracted parasitics, where the new nets have none: a net without wire only shortens a hold
# path, and a detailed route of this design sweeps the whole die, about 45 minutes, however few
# the nets. The repair stage then judges the routed result on its own extraction. Reads
# 4_clock.odb and writes 5_1_eco_route.odb, which a session of its own extracts.
source [file join [file dirname [file normalize [info script]]] functional.tcl]
source [file join [file dirname [file normalize [info script]]] routing.tcl]
set eco_database 4_clock.odb
source $::env(TCAM_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]
set start [eco_block $::env(RESULTS_DIR)/$::env(TCAM_ECO_START)]

read_spef $::env(RESULTS_DIR)/[file rootname $::env(TCAM_ECO_START)].spef
timing_summary "ECO, before the route"
set before [eco_inst_names $block]
eco_repair_hold eco_counters_early_hold
timing_summary "ECO, after the hold repair"
set resized [eco_resized $block $start]
if {[llength $resized] > 0} {
  error "ECO: the hold repair resized cells of the signed-off layout: $resized"
}
set added [eco_added_insts $block $before]
puts "ECO route: [llength $added] hold cells"
if {[llength $added] > 0} {
  eco_legalise $block $added {20 20}
}

puts "ECO route: [eco_strip_changed_nets $block $start] nets to route"
eco_route $block 5_1_eco_route
check_antennas -report_file $::env(REPORTS_DIR)/5_1_eco_route_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_route.odb
