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

# The route stage holds every endpoint to 15 ps at both corners. A margin of 25 ps gave 8,585
# endpoints on the third pass's global route against 1,302 at 15 ps on the second pass's, and the
# repair had not ended after about 17 minutes. What the detailed route and extraction take off
# the margin is mended by the ECO stage on the routed database, with the sign-off parasitics.
set hold_margin 15

# Hold path ends below a slack at one corner, worst first, as {pin slack}. The path ends of one
# search are gone after the next, so only their pins and slacks are kept.
proc hold_ends {corner below} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $below -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc worst_setup {corner {through ""}} {
  if {$through eq ""} {
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay max -corner $corner -through $through -group_path_count 1 -sort_by_slack]
  }
  return [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1000.0}]
}

proc timing_summary {label} {
  foreach corner {slow fast} {
    set setup [worst_setup $corner]
    set misses [hold_ends $corner 0]
    set worst [expr {[llength $misses] > 0 ? [lindex $misses 0 1] : 0.0}]
    puts [format "%s at %s: worst setup %.1f ps, %d hold misses, worst hold %.1f ps" $label $corner $setup [llength $misses] $worst]
  }
}

timing_summary "Global route"

# DESIGN RULES
# The route stage had no repair in the first pass, and data nets reached 443 ps of slew at SS.
# A margin of 10% leaves room for the routes that change after the hold buffers. On the second
# pass one net, net11826, passed on the global route and reached 425.9 ps after the detailed
# route: its BUFx10 drove 98 loads packed into 13 by 12 um, and the extracted wire added 140.8 ps
# of delay behind a driver slew of 112 ps, as a long chain through the cluster does. The repair
# therefore splits every net of more than 64 loads, 95 nets on the third pass's tree stage. A
# limit of 32 split 373 nets and took setup at SS from -6.3 to -204.4 ps before the setup repair.
# Neither Liberty nor the SDC limits fanout, and this limit holds in this session only.
set_max_fanout 64 [current_design]
repair_design -slew_margin 10 -cap_margin 10
timing_summary "After design repair"

# SETUP
# The tree of 34ba939 left the worst setup path at -0.8 ps at SS on the tree stage's global
# route. The repair takes every path to a margin of 10 ps first, so that the hold repair,
# which keeps setup slack from going negative, has room.
repair_timing -setup -setup_margin 10 -repair_tns 100
timing_summary "After setup repair"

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
    foreach end [hold_ends $corner $hold_margin] {
      lassign $end name slack
      if {[info exists touched($round,$name)]} {
        continue
      }
      set touched($round,$name) 1
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set lack [expr {$hold_margin - $slack}]
      set setup [worst_setup slow $pin]
      if {$setup < 3 * $lack} {
        puts [format "Endpoint hold: %s lacks %.1f ps with %.1f ps of setup, left" $name $lack $setup]
        continue
      }
      set count [expr {max(1, int(ceil($lack / 12.0)))}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
repair_design -slew_margin 10 -cap_margin 10

# LEGALISE AND ROUTE AGAIN
detailed_placement -max_displacement {40 40}
check_placement
# The layer adjustments are not kept in the database. Pin access from the first global route
# stays in the database, and the detailed route computes its own.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
estimate_parasitics -global_routing
timing_summary "Global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
