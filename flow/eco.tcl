# ECO ON THE ROUTED DATABASE
# A session of its own between the route and the final stage. It extracts the routed database
# with the platform's extraction rules, as the sign-off parasitics are made, and mends what the
# detailed route took past the limits: hold at both corners, and slew. The edits are legalised
# with every other cell held in place, and the design is routed again from the updated global
# route. The input is the route stage's database,
# 5_route_routed.odb, and the output replaces 5_route.odb for the final stage.
#
# The project's SDC is read afresh rather than the flow's copy: its input delays refer to the
# register nearest the mean clock arrival, and that register is chosen on the routed tree here,
# as in sign-off, not on the tree stage's global route.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb
set ::clock_tree_built 1
source $::env(TCAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the platform's via figures
# from its RC file, in kilohms there and in ohms in the database.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        error "ECO: the platform names a via layer $via that the technology does not have"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr cuts
    }
  }
  close $rc
  if {$cuts == 0} {
    error "ECO: no via resistance read from $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

# Hold path ends below a slack at one corner, worst first, as {pin slack}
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
    set misses [hold_ends $corner 0]
    set worst [expr {[llength $misses] > 0 ? [lindex $misses 0 1] : 0.0}]
    set total 0.0
    foreach end $misses {
      set total [expr {$total + [lindex $end 1]}]
    }
    puts [format "%s at %s: worst setup %.1f ps, %d hold misses, worst hold %.1f ps, %.1f ps in all" \
      $label $corner [worst_setup $corner] [llength $misses] $worst $total]
  }
  puts [format "%s: %d pins over their slew limit, %d over their capacitance limit" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set_cut_resistance
extract 5_4_eco_before
timing_summary "Routed"

# The cells as routed: the ones that keep master and place stay fixed from here on
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
remove_fillers
# The layer adjustments of the route stage are not kept in the database
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Slew, on the extracted wires of the nets that miss and on estimates of the new ones
repair_design -slew_margin 10 -cap_margin 10

# Hold, to a margin of 10 ps at both corners, without taking setup below 0. The whole design is
# routed again below, which moves slack by a few picoseconds either way.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 2

# The endpoints the resizer leaves (RSZ-0064) get delay cells at their own D pins, while the
# pin's setup slack at SS stays above three times the hold that they add at FF
set delay_cell BUFx2_ASAP7_75t_R
set endpoint_buffers 0
for {set round 0} {$round < 4} {incr round} {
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
      set dbu [$block getDbUnitsPerMicron]
      set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $here -buffer_name eco_hold -net_name eco_hold_net
        incr added
      }
    }
  }
  incr endpoint_buffers $added
  puts "ECO endpoint hold round $round: $added delay cells"
  if {$added == 0} {
    break
  }
}
puts "ECO: $endpoint_buffers endpoint delay cells"
repair_design -slew_margin 10 -cap_margin 10
timing_summary "After the edits"
report_check_types -max_slew -max_capacitance -violators -digits 1

# LEGALISE
# Cells that kept master and place are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE, FILL
# Every signal wire is taken off and the detailed router routes the whole design again from the
# global route's guides, which the incremental global route has brought up to date for the
# touched nets. With the wires of only the touched nets taken off, the router read the routed
# database as a fresh route with every old wire in place: it counted 1,049,094 violations at
# 30% of its first iteration and crashed.
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: wires of $stripped nets taken off"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

extract 5_4_eco_after
timing_summary "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
