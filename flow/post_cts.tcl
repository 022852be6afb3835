# CONSTRAINTS AGAINST THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
source $::env(TCAM_SDC)

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir port_registers.tcl]
source [file join $flow_dir clock_fixes.tcl]

# CLOCK TREE QUERIES
# A net is free-running when clock buffers alone lead to it from a clock pin
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Y"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# LEAF BUFFERS BESIDE THEIR REGISTERS
# Each leaf buffer more than 10 um from the centre of its registers moves there, with its dummy
# loads, and the detailed placement legalises it
puts "Leaf buffers: [move_leaf_buffers 10] moved to the centre of their registers"
detailed_placement -max_displacement {40 40}

# NON-DEFAULT RULES
# The tree builder gives its root nets a rule of double spacing. On the placement of ef471ac the
# incremental global route of the balance stopped on such a net (GRT-0183, heap underflow in the
# 3D maze route, then EST-0104). The clock nets are routed with the default rule instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"

# SRAM CLOCK BRANCH
# Each SRAM clock pin gets a branch of its own from an early point of the free-running clk tree,
# with delay buffers until it arrives a chosen lead ahead of the mean flop. The lead covers the
# SRAM's 50 ps input hold at the fast corner, where buffer delays shrink to about half.
# The taps are chosen on placement estimates before the global route, since a pin connected
# afterwards leaves the incremental parasitics inconsistent (EST-0104). A global route put some
# taps up to 140 ps later than the estimate, so each branch is planned 150 ps early, and delay
# buffers on the global route then set the lead. The balance below absorbs the load they add.
set lead 95
# The SRAM branches are built from RVT cells. Their delay shrinks more from SS to FF than that
# of the LVT tree, so a lead of 95 ps at SS leaves more than the 50 ps of hold at FF: with LVT
# delay buffers a trial on the first pass's placement gave 83.7 to 101.3 ps at SS but only
# 31.2 to 77.5 ps at FF.
set sram_cell BUFx4f_ASAP7_75t_R
set sram_delay_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set want [expr {[mean_clock_arrival clk slow] - $lead}]

# The balance below delays the leaf buffers of free-running flops, so their nets are no taps
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential]} {
      return 1
    }
  }
  return 0
}

# Taps early enough to leave room for the branch buffer and its wire, which costs about 0.6 ps/um
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {![free_running [$output getNet]] || [drives_registers [$output getNet]]} {
    continue
  }
  set time [arrival [get_pins [$inst getName]/Y] slow]
  if {$time eq "" || $time > $want - 30} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend taps [list [$output getNet] $time $x $y]
}

proc nearest_tap {taps want x0 y0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach tap $taps {
    lassign $tap net time x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set estimate [expr {$time + 25 + 0.6 * $distance}]
    set cost [expr {$estimate <= $want - 150 ? $want - 150 - $estimate : 1000 + $estimate}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
      set best_estimate $estimate
    }
  }
  return [list [lindex $best 0] $best_estimate]
}

set branches {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [nearest_tap $taps $want $pin_x $pin_y] net estimate
  set clock_pin [get_pins [$sram getName]/clk]
  connect_pin [get_nets [$net getName]] $clock_pin
  lappend branches [list $sram $clock_pin $estimate]
}
estimate_parasitics -placement

# REPEATED BRANCHES
# The taps lie up to 230 um from their SRAMs. A bare wire of that length has a delay that does
# not shrink from SS to FF: on a trial the longest branch took 257 ps at SS and 172 ps at FF
# beyond its tap, a ratio of 0.67 against 0.50 on a 36 um branch, and its FF lead was the lowest.
# Each branch gets a fast LVT repeater every 50 um from the tap and an RVT branch buffer at the
# SRAM, and the lead's RVT delay buffers go in beside the branch buffer, so that most of the
# branch's delay is RVT delay, which shrinks most at FF. With RVT repeaters every 40 um, some
# branches were already later than the lead allows (SS lead down to 42.1 ps on a trial).
set repeat_distance 50.0
set repeater_cell BUFx12f_ASAP7_75t_L
set branch_inputs {}
foreach branch $branches {
  lassign $branch sram clock_pin estimate
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[[$pin getNet] getFirstOutput] getAvgXY] found tap_x tap_y
  set length [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
  set repeaters [expr {int($length / $repeat_distance)}]
  set here [list [expr {($tap_x + 0.95 * ($pin_x - $tap_x)) / $dbu}] [expr {($tap_y + 0.95 * ($pin_y - $tap_y)) / $dbu}]]
  insert_buffer -buffer_cell $sram_cell -load_pins $clock_pin -location $here -buffer_name sram_clock_buffer -net_name sram_clock
  set driver [[[$pin getNet] getFirstOutput] getInst]
  set input [get_pins [$driver getName]/A]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set share [expr {double($k) / ($repeaters + 1)}]
    set point [list [expr {($tap_x + $share * ($pin_x - $tap_x)) / $dbu}] [expr {($tap_y + $share * ($pin_y - $tap_y)) / $dbu}]]
    insert_buffer -buffer_cell $repeater_cell -load_pins $input -location $point -buffer_name sram_clock_repeater -net_name sram_clock_repeated
  }
  lappend branch_inputs [list $clock_pin $input $here]
}

# PARASITICS
# Placement estimates of the clock wires came out 10 to 140 ps short of a global route's, mostly
# on the nets to the clock gates. The tree is balanced and repaired on a global route instead,
# which follows each edit incrementally.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental

# The new buffers are legalised before their nets are routed. The incremental route of the
# balance's first round stopped on congestion (GRT-0116) that the full route after the tree did
# not report; the parasitics only need each net's route, and the route stage routes afresh.
proc refresh_parasitics {} {
  detailed_placement -max_displacement {40 40}
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# LEAF BALANCE
# The tree builder gives each clock gate a branch of its own and balances the branches only
# roughly: on the first pass the flops of different gates came out up to 180 ps apart at SS, and
# axi_clk, a shorter tree, 58 ps ahead of clk at FF. Delay buffers of the tree's own flavour
# bring every leaf, the nets that drive register clock pins, to one target for both clocks at
# both corners. The buffers go as high in the tree as the leaves below allow: a gate or a buffer
# whose every leaf lacks at least one delay buffer takes the buffers that they share.
set delay_cell BUFx12f_ASAP7_75t_L

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
}

# The tree as nodes by instance name: {input pin, register clock pins on the output, child names}.
# Returns the nodes in top-down order.
proc clock_tree_nodes {} {
  set block [ord::get_db_block]
  set order {}
  set queue {}
  foreach port {clk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      lappend queue [$iterm getInst]
    }
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[[$inst getMaster] isBlock] || !([is_clock_buffer $inst] || [is_clock_gate $inst])} {
      continue
    }
    set name [$inst getName]
    set output [[clock_output $inst] getNet]
    set sinks {}
    set children {}
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[is_clock_buffer $load] || [is_clock_gate $load]} {
          lappend children [$load getName]
          lappend queue $load
        } elseif {[$master isSequential]} {
          lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    dict set ::clock_nodes $name [list [get_pins $name/[[[clock_input $inst] getMTerm] getName]] $sinks $children]
    lappend order $name
  }
  return $order
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set time [arrival $pin $corner any]
    if {$time eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Means of each leaf at both corners, as a dict of name to {slow fast}
proc leaf_means {order} {
  set means {}
  foreach name $order {
    lassign [dict get $::clock_nodes $name] input sinks children
    if {[llength $sinks] > 0} {
      dict set means $name [list [mean_arrival $sinks slow] [mean_arrival $sinks fast]]
    }
  }
  return $means
}

proc quantile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

proc spread_line {label means} {
  set slow {}
  set fast {}
  dict for {name mean} $means {
    lappend slow [lindex $mean 0]
    lappend fast [lindex $mean 1]
  }
  return [format "%s: %d leaves, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $label [llength $slow] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

set order [clock_tree_nodes]
set means [leaf_means $order]
puts [spread_line "Leaf balance before" $means]
# The target leaves out the latest 2% of leaves, which keep their own arrival
set slow_means {}
set fast_means {}
dict for {name mean} $means {
  lappend slow_means [lindex $mean 0]
  lappend fast_means [lindex $mean 1]
}
set target_slow [quantile $slow_means 0.98]
set target_fast [quantile $fast_means 0.98]
puts [format "Leaf balance: target %.1f ps at SS, %.1f ps at FF" $target_slow $target_fast]

# PORT REGISTER OFFSETS
# The leaves of a port group's registers aim at an offset from the target. The figures of the
# fourth pass (bus plan at e827822) set them:
# - P1 clocked early. Its input paths had 200.9 ps of setup slack at SS but needed 3,176 hold
#   buffers for -min 0 at the input, while P1 to P2 kept 29.4 ps of hold slack at FF with none.
#   12 ps earlier gives every input path 12 ps of hold and leaves P1 to P2 at 17.4 ps, above the
#   route stage's margin.
# - P7 clocked late. P7 to the outputs had 206.3 ps of setup slack at SS and 37.2 ps of hold at FF,
#   while P6 to P7 took 120 hold buffers for 13.0 ps at FF. 15 ps later mends most of those, gives
#   the outputs 15 ps more hold against a chip's -min 0 and leaves them 191 ps of setup.
# Both stay inside the plan's window of 30 ps once the spread of the leaves is added.
set port_offsets {P1 -12.0 P7 15.0}
set groups [port_register_groups]
set leaf_offsets {}
foreach name $order {
  lassign [dict get $::clock_nodes $name] input sinks children
  if {[llength $sinks] == 0} {
    continue
  }
  dict for {group offset} $port_offsets {
    set members {}
    foreach member [lindex [dict get $groups $group] 1] {
      dict set members $member 1
    }
    set inside 0
    foreach pin $sinks {
      if {[dict exists $members [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        incr inside
      }
    }
    if {$inside == [llength $sinks]} {
      dict set leaf_offsets $name $offset
    }
  }
}
puts "Leaf balance: [dict size $leaf_offsets] leaves of port registers take an offset"

# A delay buffer's own delay at each corner, measured again after every round
set step_slow 17.0
set step_fast 10.5
set delay_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set ::clock_nodes {}
  set order [clock_tree_nodes]
  set means [leaf_means $order]
  # Lack of each node in delay buffers: the least lack of any leaf below it. A leaf's lack at SS
# and FF counts in ps alike, so that what one buffer too few or too many leaves splits evenly
# between the corners: averaged in buffers, axi_clk came out 12.3 ps late at SS and 5.4 ps early
# at FF on a trial.
  set lack {}
  foreach name [lreverse $order] {
    lassign [dict get $::clock_nodes $name] input sinks children
    set least ""
    if {[dict exists $means $name]} {
      lassign [dict get $means $name] slow fast
      set offset [expr {[dict exists $leaf_offsets $name] ? [dict get $leaf_offsets $name] : 0.0}]
      set least [expr {(($target_slow + $offset - $slow) + ($target_fast + $offset - $fast)) / ($step_slow + $step_fast)}]
    }
    foreach child $children {
      if {[dict exists $lack $child] && ($least eq "" || [dict get $lack $child] < $least)} {
        set least [dict get $lack $child]
      }
    }
    if {$least ne ""} {
      dict set lack $name $least
    }
  }
  # Buffers go in at the highest node that lacks one, and nothing below it takes more this round
  set padded {}
  set inserted 0
  foreach name $order {
    lassign [dict get $::clock_nodes $name] input sinks children
    if {[dict exists $padded $name]} {
      foreach child $children {
        dict set padded $child 1
      }
      continue
    }
    if {![dict exists $lack $name] || [dict get $lack $name] < 0.7} {
      continue
    }
    set count [expr {int([dict get $lack $name] + 0.3)}]
    set location [lrange [[sta::sta_to_db_pin $input] getAvgXY] 1 2]
    set here [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $delay_cell -load_pins $input -location $here -buffer_name clock_balance -net_name clock_balance_net
      incr delay_buffers
      incr inserted
    }
    dict set padded $name 1
    foreach child $children {
      dict set padded $child 1
    }
  }
  puts "Leaf balance round $round: $inserted delay buffers"
  if {$inserted == 0} {
    break
  }
  refresh_parasitics
  # The measured step of the delay buffers for the next round
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_balance* [$inst getName]]} {
      continue
    }
    set a [get_pins [$inst getName]/A]
    set y [get_pins [$inst getName]/Y]
    set in_slow [arrival $a slow any]
    set out_slow [arrival $y slow any]
    set in_fast [arrival $a fast any]
    set out_fast [arrival $y fast any]
    if {$in_slow ne "" && $out_slow ne "" && $in_fast ne "" && $out_fast ne ""} {
      set sum_slow [expr {$sum_slow + $out_slow - $in_slow}]
      set sum_fast [expr {$sum_fast + $out_fast - $in_fast}]
      incr count
    }
  }
  if {$count > 0} {
    set step_slow [expr {$sum_slow / $count}]
    set step_fast [expr {$sum_fast / $count}]
  }
  puts [format "Leaf balance: a delay buffer adds %.1f ps at SS and %.1f ps at FF" $step_slow $step_fast]
}
set ::clock_nodes {}
set order [clock_tree_nodes]
set means [leaf_means $order]
puts [spread_line "Leaf balance after $delay_buffers delay buffers" $means]
foreach corner {slow fast} {
  puts [format "Leaf balance: mean arrival at %s, clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# The widest leaves, whose wire sets the slew at their register clock pins
set widths {}
foreach name $order {
  lassign [dict get $::clock_nodes $name] input sinks children
  if {[llength $sinks] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend widths [list $width [llength $sinks] $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $widths] 0 4] {
  lassign $entry width count name
  puts [format "Widest leaf: %s, %d registers over %.1f um" $name $count $width]
}

# SRAM CLOCK LEAD
# The balanced tree has a later mean than the placement estimate that chose the taps. Delay
# buffers go in beside each branch buffer, a round at a time, while the lead at SS stays at
# least 82 ps after the buffer: an RVT BUFx2 (about 31 ps at SS) while the lead is 115 ps or
# more, then an LVT BUFx2 (about 25 ps) while it is 109 ps or more. With RVT buffers alone
# and a stop 8 ps past the 95 ps aim, a trial ended at 79.0 to 102.4 ps.
proc lead_rounds {branch_inputs coarse_cell fine_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < 20} {incr round} {
    refresh_parasitics
    set mean [mean_clock_arrival clk slow]
    set inserted 0
    foreach branch $branch_inputs {
      lassign $branch clock_pin input
      set lead [expr {$mean - [arrival $clock_pin slow]}]
      if {$lead >= 115} {
        set cell $coarse_cell
      } elseif {$lead >= 109} {
        set cell $fine_cell
      } else {
        continue
      }
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $input -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
}
refresh_parasitics
lead_rounds $branch_inputs $sram_delay_cell BUFx2_ASAP7_75t_L

global_connect
detailed_placement -max_displacement {40 40}
refresh_parasitics

# LEAD AND PORT REGISTERS ON THE GLOBAL ROUTE
# Extraction moves both. On the fourth pass, from the route stage's global route to the extracted
# route (scripts/hold_shift.tcl), the SRAM leads at SS moved by -9.9 to +7.8 ps, the P1 registers
# by -7.5 to +15.0 ps, P7 by -10.5 to +9.4 ps and AXI by -3.4 to +3.3 ps. The limits here keep the
# extracted figures inside the plan's: an SRAM lead of 80 to 110 ps at SS, and port registers at
# most 30 ps after their clock's mean. A P1 limit of +5 ps made 59 clock cells faster on a trial
# of this stage, and SLVT cells, which gain more at SS, left 50 P1 registers up to 26.4 ps early
# at SS, so the limit is +10. The ECO rounds mend what still falls outside on the late side.
puts "SRAM clock lead: [raise_sram_leads 90.0 102.0] branch cells made faster"
puts "Port registers: [speed_up_port_registers $groups {P1 10.0 P7 18.0 AXI 20.0}] clock cells made faster"
refresh_parasitics

# CONSTRAINTS AGAINST THE BALANCED TREE
# The SDC is read again for the reference pins nearest the new mean. Timing repair waits for the
# route stage, which routes afresh: in this session the resizer stopped on stale parasitics after
# the incremental routes (EST-0104), even after a full route.
global_route -end_incremental -allow_congestion
set ::clock_tree_built 1
source $::env(TCAM_SDC)
estimate_parasitics -global_routing

# REPORT
report_worst_slack -max
report_worst_slack -min
report_tns
