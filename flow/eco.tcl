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

# LONG SRAM LEADS AND EARLY PORT REGISTERS
# raise_sram_leads and speed_up_port_registers mend only in one direction. On the first build of
# release 1.4 (4c9fbd4) the SRAM leads spread to 86.2 to 119.6 ps at SS, against 80 to 110, and
# the P1 registers of two data groups of station 1 stood up to 32.6 ps before the clk mean at SS,
# against 30. These take the next slower flavour on the clock cells of the early side instead.

# Each measure of a clock's mean arrival reads every register, so the two procedures below
# measure it once per corner and round. A swap on an SRAM branch moves no register.

# SRAM leads at a corner against a measured clk mean, sorted
proc leads_from {mean corner} {
  set leads {}
  foreach sram [srams] {
    lappend leads [expr {$mean - [arrival [get_pins [$sram getName]/clk] $corner]}]
  }
  return [lsort -real $leads]
}

# A branch whose lead at SS is over high takes a slower flavour on its cells, one at a time from
# the SRAM up, until it is within high. The upper cells can be shared with other branches, so a
# swap that takes any lead at SS under low, or at FF under fast_low, is undone. Returns the number
# of swaps.
proc lower_sram_leads {high low fast_low} {
  set slow_mean [mean_clock_arrival clk slow]
  set fast_mean [mean_clock_arrival clk fast]
  set swaps 0
  foreach sram [srams] {
    set pin [get_pins [$sram getName]/clk]
    foreach cell [branch_cells $sram] {
      set lead [expr {$slow_mean - [arrival $pin slow]}]
      if {$lead <= $high} {
        break
      }
      set master [[$cell getMaster] getName]
      set to [slower $master]
      if {$to eq ""} {
        continue
      }
      swap_master $cell $to
      set after [expr {$slow_mean - [arrival $pin slow]}]
      puts [format "SRAM %s: %s to %s, lead %.1f to %.1f ps" [$sram getName] [$cell getName] $to $lead $after]
      if {[lindex [leads_from $slow_mean slow] 0] < $low || [lindex [leads_from $fast_mean fast] 0] < $fast_low} {
        swap_master $cell $master
        puts "SRAM [$sram getName]: [$cell getName] back to $master, since a lead fell under its limit"
        continue
      }
      incr swaps
    }
  }
  foreach {corner mean} [list slow $slow_mean fast $fast_mean] {
    set leads [leads_from $mean $corner]
    puts [format "SRAM clock lead at %s: %.1f to %.1f ps" $corner [lindex $leads 0] [lindex $leads end]]
  }
  return $swaps
}

# Offsets (ps) of every group's registers from their clock's mean, as a dict of "group corner" to
# a dict of register to offset
proc register_offsets {groups} {
  set offsets {}
  foreach corner {slow fast} {
    set means {}
    dict for {group entry} $groups {
      lassign $entry clock names
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock $corner]
      }
      set registers {}
      foreach name $names {
        dict set registers $name [expr {[arrival [get_pins $name/CLK] $corner $clock] - [dict get $means $clock]}]
      }
      dict set offsets "$group $corner" $registers
    }
  }
  return $offsets
}

# Registers of each group earlier than its limit (ps before the mean, a dict of group to limit) at
# SS or FF get the next slower flavour on the clock cells above them, in up to three rounds. A
# round that puts any register of a group past the limit on the late side is undone. Returns the
# number of swaps.
proc slow_down_port_registers {groups limits} {
  set block [ord::get_db_block]
  set swaps 0
  set offsets [register_offsets $groups]
  for {set round 0} {$round < 3} {incr round} {
    set changes {}
    set early 0
    dict for {group limit} $limits {
      foreach corner {slow fast} {
        dict for {name offset} [dict get $offsets "$group $corner"] {
          if {-$offset <= $limit} {
            continue
          }
          incr early
          foreach cell [clock_cells_above [$block findInst $name]] {
            set master [[$cell getMaster] getName]
            set to [slower $master]
            if {$to ne "" && ![dict exists $changes [$cell getName]]} {
              dict set changes [$cell getName] [list $cell $master $to]
            }
          }
        }
      }
    }
    if {[dict size $changes] == 0} {
      puts "Port registers round $round: $early early at a corner, no clock cell left to make slower"
      break
    }
    dict for {name change} $changes {
      swap_master [lindex $change 0] [lindex $change 2]
    }
    set after [register_offsets $groups]
    set late 0.0
    dict for {group limit} $limits {
      foreach corner {slow fast} {
        set late [expr {max($late, [tcl::mathfunc::max {*}[dict values [dict get $after "$group $corner"]]] - $limit)}]
      }
    }
    if {$late > 0} {
      dict for {name change} $changes {
        swap_master [lindex $change 0] [lindex $change 1]
      }
      puts [format "Port registers round %d: %d early at a corner, %d swaps undone, since a register came %.1f ps past its limit" \
        $round $early [dict size $changes] $late]
      break
    }
    set offsets $after
    puts "Port registers round $round: $early early at a corner, [dict size $changes] clock cells made slower"
    incr swaps [dict size $changes]
  }
  dict for {key registers} $offsets {
    set values [lsort -real [dict values $registers]]
    puts [format "Port registers %s: %+.1f to %+.1f ps" $key [lindex $values 0] [lindex $values end]]
  }
  return $swaps
}

# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a branch net among buffers, far from the branch's buffer.
# On the route-stage database of release 1.4, u_axi_regs.command_request sits 102 um (Manhattan)
# from the buffer of clknet_2_2_0_axi_clk_regs, whose other registers lie within 16 um of it, with
# 94.4 ps of clock-pin slew at SS (85.5 ps at TT in sign-off of the first build, against 60). The
# buffers of the other ungated axi_clk leaves lie 114 um or more from it. A leaf buffer at the pin,
# in round 1 of the second build (flow at 8b4e7a6), took the slew off but put this AXI port register
# 38.3 ps after the axi_clk mean at SS and 41.3 ps at FF, against 30: the buffer's delay came on top
# of the whole wire's. A buffer at the midpoint of the wire splits it instead. Placement estimates
# on the same database gave a BUFx6f in SLVT there 12 ps (SS) and 4 ps (FF) after the unbuffered
# pin, against 30 and 18 ps for a BUFx4f in LVT at the pin. A register clock pin over the limit (ps
# at SS) gets a buffer of its own midway between its net's driver and the pin. Returns the number of
# buffers.
proc buffer_slow_clock_pins {slew_limit buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set pin [sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set name ${prefix}_[incr added]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -load_pins $pin \
        -location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer adds a number to both names, so the new net is found from the pin
      set leaf [$iterm getNet]
      $leaf setSigType CLOCK
      puts [format "Clock pin %s: %.1f ps of slew, buffer %s" [get_full_name $pin] $slew [[[$leaf getFirstOutput] getInst] getName]]
    }
  }
  return $added
}

# CLOCK
# The tree stage sets the clock on the global route, and extraction moves it. A leaf whose
# registers see more than 55 ps of clock-pin slew at SS (about 50 at TT, against the limit of
# 60) and whose buffer lies more than 15 um from their centre gets its buffer moved there. An
# SRAM lead under 85 ps at SS is raised by faster branch cells, and port registers more than
# 27 ps after their clock's mean get faster clock cells above them, 3 ps inside the plan's limits.
puts "Clock leaves: [move_leaf_buffers 15 55.0] moved"
puts "SRAM clock lead: [raise_sram_leads 85.0 105.0] branch cells made faster"
puts "Port registers: [speed_up_port_registers [port_register_groups] {P1 27.0 P7 27.0 AXI 27.0}] clock cells made faster"
puts "SRAM clock lead: [lower_sram_leads 105.0 85.0 55.0] branch cells made slower"
puts "Port registers: [slow_down_port_registers [port_register_groups] {P1 27.0 P7 27.0 AXI 27.0}] clock cells made slower"
puts "Clock pins: [buffer_slow_clock_pins 60.0 BUFx6f_ASAP7_75t_SL eco${round}_clock_pin] buffers added"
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
# The route also runs in a round that changed no net when a net lacks wires: in round 2 of the
# second build of release 1.4 (flow at 8b4e7a6), the hold step, with no hold miss to mend, left
# the two nets of round 1's new clock buffer without wires.
if {$rerouted > 0 || ![design_is_routed]} {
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
