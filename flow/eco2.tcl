# SECOND ECO ROUND
# A session of its own after the first round (flow/eco.tcl). It reads the first round's database,
# 5_4_eco1.odb, with the parasitics extracted from it (5_4_eco_after.spef), and mends what the
# first round leaves, in this order:
# - clock leaves whose driver stands far from its registers, where the wire sets the clock-pin slew;
# - the SRAM clock lead at SS, by the threshold flavour of the branch cells;
# - port registers late on the mean clock arrival, by the flavour of the clock cells above them;
# - hold at both corners, by delay cells at the endpoints that the first round left.
# Flavour swaps keep footprint and pins, so their wires stay. The output replaces 5_route.odb for
# the final stage, and an extraction session then measures it (5_5_eco2_after.spef).
set eco_database 5_4_eco1.odb
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_timing.tcl]
source [file join $flow_dir port_registers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
timing_summary "First round, extracted"

# The cells as read: the ones that keep footprint and place stay fixed from here on
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# The layer adjustments of the route stage are not kept in the database
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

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

# PARASITICS OF CHANGED NETS
# Every net keeps its extracted parasitics. A moved cell's nets keep those of the old place, and a
# net that the resizer changes is timed without wire (EST-0027); the extraction after the round
# measures both. Estimates don't serve here: est::estimate_parasitic_net left the timer's view of
# a moved leaf unchanged, even after sta::delays_invalid, and with placement estimates set up the
# resizer's insert_buffer stops on the mix (EST-0104). The edits are therefore chosen on margins
# read from the extracted timing.

# CLOCK QUERIES
# Arrival of a clock at a pin, midway between early and late as sign-off measures it
proc arrival {pin corner clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "[get_full_name $pin] has no $clock arrival at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The next faster threshold flavour of a master, or empty
proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc swap_faster {inst} {
  set to [faster [[$inst getMaster] getName]]
  if {$to eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
  return 1
}

# CLOCK LEAVES
# The tree builder hangs a dummy load on some leaf buffers, and the tree stage moves only buffers
# that drive registers alone, so a few leaves keep their buffer at a point of the builder's own
# tree: on the third pass clknet_4_1__leaf_clk_regs was driven from (166.2, 86.8) um and its
# registers lay at x = 70 to 88 um, with 98.3 ps of clock-pin slew at TT against 60 ps. A leaf
# whose registers see more than 55 ps at SS (about 50 at TT), and whose buffer lies more than
# 15 um from their centre, gets its buffer and dummy loads moved to that centre. The move shifts
# those registers' clock arrival; on the third pass the four leaves that it takes had at least
# 22 ps of hold slack at FF and 36.9 ps of setup slack at SS on every path into and out of them.
set leaf_slew_limit 55.0
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      set other 1
      break
    }
    if {[$master isSequential]} {
      lappend registers $iterm
      continue
    }
    set output [$load getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend dummies $load
      continue
    }
    set other 1
    break
  }
  if {$other || [llength $registers] == 0} {
    continue
  }
  set worst 0.0
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  if {$worst <= $leaf_slew_limit || $distance <= 15} {
    continue
  }
  set dx [expr {$x - [$box xMin]}]
  set dy [expr {$y - [$box yMin]}]
  $buffer setLocation $x $y
  foreach dummy $dummies {
    lassign [$dummy getLocation] x0 y0
    $dummy setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
  }
  puts [format "Clock leaf %s: %d registers, %.1f ps at SS, buffer %s and %d dummy loads moved %.1f um" \
    [$net getName] $count $worst [$buffer getName] [llength $dummies] $distance]
  incr moved_leaves
}
puts "Clock leaves: $moved_leaves moved"

# SRAM CLOCK LEAD
# The plan sets the lead of each SRAM clock ahead of the mean clk arrival to 80 to 110 ps at SS.
# The tree stage sets it on the global route, at 92.3 to 108.6 ps on the third pass; extracted,
# the leads came out up to 19.5 ps lower, and as low as 72.8 ps. A branch whose lead is under 85 ps
# takes a faster flavour on its cells, one at a time from the SRAM up, until it reaches 85 ps; a
# swap that would take it past 105 ps is undone.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
proc sram_leads {srams corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach sram $srams {
    lappend leads [expr {$mean - [arrival [get_pins [$sram getName]/clk] $corner clk]}]
  }
  return $leads
}
# Branch cells from the SRAM up to the tap, nearest first
proc branch_cells {sram} {
  set cells {}
  set iterm [$sram findITerm clk]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
  }
  return $cells
}
set lead_low 85.0
set lead_high 105.0
set lead_swaps 0
# The branches drive no register, so the mean stays as it is
set mean [mean_clock_arrival clk slow]
foreach sram $srams {
  set pin [get_pins [$sram getName]/clk]
  foreach pass {1 2} {
    foreach cell [branch_cells $sram] {
      if {$mean - [arrival $pin slow clk] >= $lead_low} {
        break
      }
      set master [[$cell getMaster] getName]
      set lead [expr {$mean - [arrival $pin slow clk]}]
      if {![swap_faster $cell]} {
        continue
      }
      puts [format "SRAM %s: %s to %s, lead %.1f to %.1f ps" [$sram getName] [$cell getName] \
        [[$cell getMaster] getName] $lead [expr {$mean - [arrival $pin slow clk]}]]
      if {$mean - [arrival $pin slow clk] > $lead_high} {
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
        break
      }
      incr lead_swaps
    }
  }
}
puts "SRAM clock lead: $lead_swaps branch cells made faster"
foreach corner {slow fast} {
  set leads [lsort -real [sram_leads $srams $corner]]
  puts [format "SRAM clock lead at %s: %.1f to %.1f ps" $corner [lindex $leads 0] [lindex $leads end]]
}

# PORT REGISTERS
# The plan keeps the port registers within 30 ps of their clock's mean arrival at SS and FF. On
# the third pass whole gated groups of P1 registers reached +30.5 ps at FF. The clock cells above
# each register later than 27 ps, up to and including its clock gate, take the next faster flavour,
# in up to three rounds; a free-running register has only its leaf buffer changed.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set registers [$inst getName] 1
  }
}
set groups {}
foreach {group clock patterns} $port_groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_registers $pattern $registers]
  }
  dict set groups $group [list $clock [lsort -unique $names]]
}
proc clock_cells_above {inst} {
  set cells {}
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [linsert $cells end $cell]
    }
    if {![regexp {^(BUF|CLKBUF)} $master]} {
      break
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  # No clock gate above: the leaf buffer alone
  return [lrange $cells 0 0]
}
set port_margin 27.0
proc late_port_registers {groups margin} {
  set late {}
  foreach corner {slow fast} {
    set means {}
    dict for {group entry} $groups {
      lassign $entry clock names
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock $corner]
      }
      set mean [dict get $means $clock]
      foreach name $names {
        set offset [expr {[arrival [get_pins $name/CLK] $corner $clock] - $mean}]
        if {$offset > $margin} {
          dict set late $name [list $group $corner $offset]
        }
      }
    }
  }
  return $late
}
for {set round 0} {$round < 3} {incr round} {
  set late [late_port_registers $groups $port_margin]
  set cells {}
  dict for {name entry} $late {
    foreach cell [clock_cells_above [$block findInst $name]] {
      dict set cells [$cell getName] $cell
    }
  }
  set swapped 0
  dict for {name cell} $cells {
    incr swapped [swap_faster $cell]
  }
  puts "Port registers round $round: [dict size $late] later than $port_margin ps, $swapped clock cells made faster"
  if {$swapped == 0} {
    break
  }
}
dict for {group entry} $groups {
  lassign $entry clock names
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set offsets {}
    foreach name $names {
      lappend offsets [expr {[arrival [get_pins $name/CLK] $corner $clock] - $mean}]
    }
    set offsets [lsort -real $offsets]
    puts [format "Port registers %s at %s: %+.1f to %+.1f ps" $group $corner [lindex $offsets 0] [lindex $offsets end]]
  }
}
timing_summary "After the clock edits"

# HOLD
# To a margin of 10 ps at both corners. The first round's repair left a few endpoints; each gets
# delay cells at its own D pin, while the pin's setup slack at SS stays above three times the hold
# that they add at FF.
set hold_margin 10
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
      set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $here -buffer_name eco2_hold -net_name eco2_hold_net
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
timing_summary "After the edits"
report_check_types -max_slew -max_capacitance -violators -digits 1

if {[info exists ::env(TCAM_ECO_TRIAL)] && $::env(TCAM_ECO_TRIAL)} {
  puts "ECO: trial, stopped before the route"
  exit
}
source [file join $flow_dir eco_route.tcl]
