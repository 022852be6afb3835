# ECO: LEGALISE, ROUTE AND FILL
# Sourced by the second ECO round (flow/eco2.tcl) after its edits, at the top level of the session.
# The caller has set block and defined the procedure unchanged, true for a cell that kept its
# footprint and place, so that only the nets of new, resized or moved cells lose their wires.
# flow/eco.tcl, the first round, holds the same steps in line, with every change of master counted.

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
