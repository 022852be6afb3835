# ECO ON THE ROUTED DATABASE
# A session of its own for each round, between the route and the final stage. Round 1 reads the
# route stage's database, 5_route_routed.odb, with the parasitics that an extraction session wrote
# for it (5_4_eco_before.spef). Round 2 reads round 1's result, kept as 5_4_eco1.odb, with its
# extracted parasitics (5_4_eco_after.spef). Each round mends what is left past the limits on the
# extracted routes, legalises the edits with every other cell held in place, routes again only the
# nets of new, resized or moved cells, and writes 5_route.odb.
set round $::env(TCAM_ECO_ROUND)
switch -- $round {
  1 {
    set eco_database 5_route_routed.odb
    set parasitics 5_4_eco_before.spef
    set stem 5_4_eco
  }
  2 {
    set eco_database 5_4_eco1.odb
    set parasitics 5_4_eco_after.spef
    set stem 5_5_eco2
  }
  default {
    error "ECO: no round $round"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_timing.tcl]
source [file join $flow_dir port_registers.tcl]
source [file join $flow_dir clock_fixes.tcl]
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/$parasitics
timing_summary "Round $round, extracted"

# The cells as read: the ones that keep footprint and place stay fixed from here on
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell that changed only its threshold flavour keeps its footprint, pins and wires
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[info exists before($name)] && [footprint [lindex $before($name) 0]] eq [footprint [[$inst getMaster] getName]]
    && [lindex $before($name) 1] eq [$inst getLocation]}]
}

remove_fillers
# The layer adjustments of the route stage are not kept in the database
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PARASITICS OF CHANGED NETS
# Every net keeps its extracted parasitics. A moved cell's nets keep those of the old place, and a
# net that the resizer changes is timed without wire (EST-0027); the extraction after the round
# measures both. Estimates don't serve here: est::estimate_parasitic_net left the timer's view of
# a moved leaf unchanged, even after sta::delays_invalid, and with placement estimates set up the
# resizer's insert_buffer stops on the mix (EST-0104). The edits are therefore chosen on margins
# read from the extracted timing.

# SLEW
# Design repair runs only where a pin misses its slew or capacitance limit. On round 1's database
# the resizer's estimate of a net that round 1 routed again can stop the session: at b8dbd7d
# design repair in round 2, after its hold cells, ended with RSZ-0074 (the global route of
# net7457 reached 1 of its 9 pins) with no slew or capacitance miss to mend.
proc repair_design_where_needed {} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "ECO: no slew or capacitance miss, design repair left out"
    return
  }
  repair_design -slew_margin 10 -cap_margin 10
}
repair_design_where_needed

# CLOCK
# The tree stage sets the clock on the global route, and extraction moves it. A leaf whose
# registers see more than 55 ps of clock-pin slew at SS (about 50 at TT, against the limit of
# 60) and whose buffer lies more than 15 um from their centre gets its buffer moved there. An
# SRAM lead under 85 ps at SS is raised by faster branch cells, and port registers more than
# 27 ps after their clock's mean get faster clock cells above them, 3 ps inside the plan's limits.
puts "Clock leaves: [move_leaf_buffers 15 55.0] moved"
puts "SRAM clock lead: [raise_sram_leads 85.0 105.0] branch cells made faster"
puts "Port registers: [speed_up_port_registers [port_register_groups] {P1 27.0 P7 27.0 AXI 27.0}] clock cells made faster"
# The two clocks' means are brought within 3 ps of each other on the extracted routes, averaged
# over SS and FF. On the 1.2 candidate's route-stage database (flow at 336d15f) axi_clk lay
# 19.3 ps ahead of clk at SS and 13.5 ps at FF; a slower flavour on two levels of its root
# chains took the gap to +2.6 and -6.4 ps, the endpoints below 5 ps of hold slack at SS or FF
# from 211 to 158, and setup at SS from +18.9 to +10.3 ps, on the paths from the axi_clk
# crossbar registers to the clk key registers.
puts "Clock roots: [balance_clock_roots 3.0] cells made slower or faster"
timing_summary "After the clock edits"

# HOLD
# To a margin of 5 ps at both corners. The extracted figures of the ECO session matched
# sign-off's on the fourth pass, and a new cell's wire, which the session times as none, only
# adds to a hold path. It adds to a setup path too: on the first run of this script, the hold
# cells of round 1 left setup at SS at +16.8 ps in the session and +0.7 ps once routed and
# extracted, where three HB4xp67 on one path took 105 to 116 ps each at SS. The repair therefore
# keeps 20 ps of setup slack. Setup repair does not serve here: on the routed database it stopped
# with RSZ-0074, a net whose global route reached 1 of its 62 pins. The endpoints the resizer
# leaves (RSZ-0064) get hold cells at their own D pins.
set hold_margin 5
allow_hold_cell
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -repair_tns 100 -max_buffer_percent 2
puts "ECO: [endpoint_hold_cells $hold_margin eco${round}_hold 6] endpoint hold cells"
bar_hold_cell
repair_design_where_needed
timing_summary "After the edits"
report_check_types -max_slew -max_capacitance -violators -digits 1

# LEGALISE
# Cells that kept footprint and place are locked, so that only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[unchanged $inst]} {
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

# ROUTE, FILL
# The session never extracts: extraction rewrites the wires it reads. In an earlier version that
# extracted here before the edits, the router took the rewritten wires of the untouched nets for
# a fresh route (1,049,094 violations at 30% of its first iteration, then a crash), and a full
# route of the design came out clean but was written after a second extraction, with 21,314 M2
# minimum-area and 27,011 V1 enclosure violations in sign-off.
# The router can stop with DRT-1231, a pin without an access point, on a net that was not
# touched. That net then loses its wires too, and the route runs once more.
if {$rerouted > 0} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$stem.log \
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
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
