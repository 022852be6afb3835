# TIMING QUERIES AND HOLD CELLS
# Sourced by the tree stage (flow/post_cts.tcl), the route-stage repair (flow/global_route_repair.tcl)
# and the ECO rounds (flow/eco.tcl), once the design and its constraints are loaded.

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

# Arrival of a clock at a pin, midway between early and late as sign-off measures it. With the
# clock "any", the one clock that reaches the pin. Empty where the clock does not reach it.
proc arrival {pin corner {clock clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {$clock eq "any" && [dict size $times] == 1} {
    set clock [lindex [dict keys $times] 0]
  }
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# HOLD CELLS
# The platform bars every *xp* cell, the kit's delay cells HB1xp67 to HB4xp67 among them, and
# hold repair then strings BUFx2 cells of about 14 ps at FF. The repairs free HB4xp67 in RVT for
# hold alone. Of the four it gives the most delay for its area (37.8 ps at FF into 0.72 fF, for
# 0.102 um2, against 29.4 ps for 0.087 um2 in HB3xp67), so it takes the fewest cells. At SS its
# output slew is 34.5 to 49.6 ps into 0.72 to 1.44 fF and its input 0.68 fF, well inside the
# limits, and RVT keeps its leakage low. Synthesis and design-rule repair keep the stock list.
set ::hold_cell HB4xp67_ASAP7_75t_R
set ::hold_cell_delay {slow 75.0 fast 37.8}

proc allow_hold_cell {} {
  unset_dont_use [get_lib_cells $::hold_cell]
}

proc bar_hold_cell {} {
  set_dont_use [get_lib_cells $::hold_cell]
}

# HOLD AT THE ENDPOINT
# The resizer judges a hold buffer by the setup slack at the driver of the failing net, and
# leaves an endpoint whose driver also feeds a setup-critical path (RSZ-0064): on the first pass
# the inverter before u_rule_engine.rule_index[5]/D also drove a path with 71.5 ps of setup slack
# at SS, while the endpoint itself had 516 ps. Hold cells at the endpoint's own pin delay no
# other path. They go in while the pin's setup slack at SS stays above the delay that they add
# there, in rounds until no endpoint misses. That delay is counted at the cell's SS figure: an
# HB4xp67 adds about twice at SS what it adds at FF. The command refresh, if given, runs after
# each round. Returns the number of cells.
proc endpoint_hold_cells {margin prefix rounds {refresh ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    set touched {}
    foreach corner {fast slow} {
      foreach end [hold_ends $corner $margin] {
        lassign $end name slack
        if {[dict exists $touched $name]} {
          continue
        }
        dict set touched $name 1
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "input"} {
          continue
        }
        set lack [expr {$margin - $slack}]
        set count [expr {max(1, int(ceil($lack / [dict get $::hold_cell_delay $corner])))}]
        set setup [worst_setup slow $pin]
        if {$setup < $count * [dict get $::hold_cell_delay slow]} {
          puts [format "Endpoint hold: %s lacks %.1f ps with %.1f ps of setup, left" $name $lack $setup]
          continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set k 0} {$k < $count} {incr k} {
          insert_buffer -buffer_cell $::hold_cell -load_pins $pin -location $here -buffer_name $prefix -net_name ${prefix}_net
          incr added
        }
      }
    }
    incr total $added
    puts "Endpoint hold round $round: $added hold cells"
    if {$added == 0} {
      break
    }
    if {$refresh ne ""} {
      uplevel #0 $refresh
    }
  }
  return $total
}
