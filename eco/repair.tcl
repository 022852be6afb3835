# FUNCTIONAL ECO: REPAIR ON THE EXTRACTED ROUTES
# Mends hold, slew and capacitance with new cells only, routes again the nets that changed,
# and fills. Reads 5_1_eco_route.odb with its extracted parasitics and writes 5_route.odb for
# the finishing steps.
set flow_dir $::env(TCAM_FLOW_DIR)
source [file join [file dirname [file normalize [info script]]] functional.tcl]
source [file join [file dirname [file normalize [info script]]] routing.tcl]
set eco_database 5_1_eco_route.odb
source $flow_dir/eco_timing.tcl
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_1_eco_route.spef
timing_summary "ECO, extracted"

set routed [eco_block $::env(RESULTS_DIR)/5_1_eco_route.odb]
set start [eco_block $::env(RESULTS_DIR)/$::env(TCAM_ECO_START)]
set before [eco_inst_names $block]

eco_repair_hold eco_counters_hold

# SLEW AND CAPACITANCE
# Only where a pin misses its limit, since design repair may resize a driver
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
timing_summary "ECO, after the repair"
report_check_types -max_slew -max_capacitance -violators -digits 1

set new [eco_added_insts $block $before]
set resized [eco_resized $block $start]
if {[llength $resized] > 0} {
  error "ECO: the repair resized cells of the signed-off layout: $resized"
}
puts "ECO repair: [llength $new] cells added"

if {[llength $new] > 0} {
  eco_legalise $block $new {20 20}
  set stripped [eco_strip_changed_nets $block $routed]
  puts "ECO repair: $stripped nets to route again"
  eco_route $block 5_2_eco_repair
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_repair_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
