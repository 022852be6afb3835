# ECO ON THE ROUTED DATABASE
# A session of its own between the route and the final stage. It reads the route stage's
# database, 5_route_routed.odb, with the parasitics that the extraction session wrote for it
# (5_4_eco_before.spef), and mends what the detailed route took past the limits: hold at both
# corners, and slew. The edits are legalised with every other cell held in place, only the nets
# of new, resized or moved cells lose their wires, and the detailed router routes them again.
# The output replaces 5_route.odb for the final stage, and the extraction session then measures
# it (5_4_eco_after.spef).
set eco_database 5_route_routed.odb
source [file join [file dirname [info script]] eco_timing.tcl]
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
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

# Hold, to a margin of 10 ps at both corners, without taking setup below 0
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

# Nets of cells that are new, resized or moved lose their wires and are routed again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[info exists dirty([$net getName])]} {
      continue
    }
    set dirty([$net getName]) 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE, FILL
# The session never extracts: extraction rewrites the wires it reads. In an earlier version that
# extracted here before the edits, the router took the rewritten wires of the untouched nets for
# a fresh route (1,049,094 violations at 30% of its first iteration, then a crash), and a full
# route of the design came out clean but was written after a second extraction, with 21,314 M2
# minimum-area and 27,011 V1 enclosure violations in sign-off.
# The router can stop with DRT-1231, a pin without an access point, on a net that was not
# touched. That net then loses its wires too, and the route runs once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  set stripped 0
  foreach token [regexp -all -inline {\S+/\S+} $message] {
    set token [string trimright $token .]
    set slash [string last / $token]
    set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr stripped
  }
  if {$stripped == 0} {
    error "ECO: the router stopped with DRT-1231 and no pin of it was found: $message"
  }
  puts "ECO: DRT-1231 on $stripped pins, whose nets are routed again"
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
