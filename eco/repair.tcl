# FUNCTIONAL ECO: REPAIR ON THE EXTRACTED ROUTES
# Mends hold, slew and capacitance with new cells only, routes again the nets that changed,
# and fills. Reads 5_1_eco_route.odb with its extracted parasitics and writes 5_route.odb for
# the finishing steps.
set flow_dir $::env(TCAM_FLOW_DIR)
source [file join [file dirname [file normalize [info script]]] functional.tcl]
set eco_database 5_1_eco_route.odb
source $flow_dir/eco_timing.tcl
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_1_eco_route.spef
timing_summary "ECO, extracted"

set routed [eco_block $::env(RESULTS_DIR)/5_1_eco_route.odb]
set start [eco_block $::env(RESULTS_DIR)/$::env(TCAM_ECO_START)]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLD
# As in the release's own ECO rounds: to 5 ps at both corners, keeping 20 ps of setup slack,
# with hold cells at the endpoints that the resizer leaves. Both only insert cells.
set hold_margin 5
allow_hold_cell
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -repair_tns 100 -max_buffer_percent 2
puts "ECO: [endpoint_hold_cells $hold_margin eco_counters_hold 6] endpoint hold cells"
bar_hold_cell

# SLEW AND CAPACITANCE
# Only where a pin misses its limit, since design repair may resize a driver
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
timing_summary "ECO, after the repair"
report_check_types -max_slew -max_capacitance -violators -digits 1

# A cell of the signed-off layout may change its threshold flavour in place, nothing more
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set new {}
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend new $inst
  } elseif {[$start findInst $name] ne "NULL" && [footprint [lindex $before($name) 0]] ne [footprint [[$inst getMaster] getName]]} {
    lappend grown $name
  }
}
if {[llength $grown] > 0} {
  error "ECO: the repair resized cells of the signed-off layout: $grown"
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
