# REPAIR ON THE GLOBAL ROUTE
# A session of its own between the global and the detailed route. It reads the global route
# from the database, so the resizer works on global-route parasitics without routing each
# edit again: in the flow's own route-stage repair, which routes every edit incrementally,
# hold repair placed about 340 buffers in 10 minutes. Afterwards the design is legalised and
# routed globally afresh for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold path ends below a slack at one corner, worst first
proc hold_ends {corner below} {
  return [find_timing_paths -path_delay min -corner $corner -slack_max $below -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

proc timing_summary {label} {
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
    set misses [hold_ends $corner 0]
    set worst [expr {[llength $misses] > 0 ? [get_property [lindex $misses 0] slack] : 0.0}]
    puts [format "%s at %s: worst setup %.1f ps, %d hold misses, worst hold %.1f ps" $label $corner \
      [get_property [lindex $setup 0] slack] [llength $misses] $worst]
  }
}

timing_summary "Global route"

# DESIGN RULES
# The route stage had no repair in the first pass, and data nets reached 443 ps of slew at SS
repair_design
timing_summary "After design repair"

# HOLD
# Both corners are loaded, and the repair holds each endpoint to the margin at both
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 10
timing_summary "After hold repair"

# HOLD AT THE ENDPOINT
# The resizer judges a hold buffer by the setup slack at the driver of the failing net. Where
# that driver also feeds a setup-critical path, it leaves the endpoint: on the first pass the
# inverter before u_rule_engine.rule_index[5]/D also drove a path to rule_valid[211] with
# 71.5 ps of setup slack at SS, while the endpoint itself had 516 ps. Delay buffers at the
# endpoint's own pin delay no other path; they go in while the pin's setup slack at SS stays
# above three times the hold that they add at FF, in rounds until no endpoint misses.
set delay_cell BUFx2_ASAP7_75t_R
set endpoint_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set added 0
  foreach corner {fast slow} {
    foreach path [hold_ends $corner $hold_margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[info exists touched($round,$name)]} {
        continue
      }
      set touched($round,$name) 1
      if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
        continue
      }
      set lack [expr {$hold_margin - [get_property $path slack]}]
      set setup_paths [find_timing_paths -path_delay max -through $pin -corner slow]
      set setup [expr {[llength $setup_paths] > 0 ? [get_property [lindex $setup_paths 0] slack] : 1000.0}]
      if {$setup < 3 * $lack} {
        puts [format "Endpoint hold: %s lacks %.1f ps with %.1f ps of setup, left" $name $lack $setup]
        continue
      }
      set count [expr {max(1, int(ceil($lack / 12.0)))}]
      set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set here [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $here -buffer_name hold_endpoint -net_name hold_endpoint_net
        incr added
      }
    }
  }
  incr endpoint_buffers $added
  puts "Endpoint hold round $round: $added delay buffers"
  if {$added == 0} {
    break
  }
  estimate_parasitics -global_routing
}
timing_summary "After endpoint hold buffers ($endpoint_buffers)"

# LEGALISE AND ROUTE AGAIN
detailed_placement -max_displacement {40 40}
check_placement
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
estimate_parasitics -global_routing
timing_summary "Global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
