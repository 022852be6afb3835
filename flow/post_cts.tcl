# CONSTRAINTS AGAINST THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
source $::env(TCAM_SDC)

# CLOCK TREE QUERIES
# Arrival of clk, or of the one clock that reaches the pin; empty where another clock alone does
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

# SRAM CLOCK BRANCH
# Each SRAM clock pin gets a branch of its own from an early point of the free-running clk tree,
# with delay buffers until it arrives a chosen lead ahead of the mean flop. The lead covers the
# SRAM's 50 ps input hold at the fast corner, where buffer delays shrink to about half.
# The taps are chosen on placement estimates before the global route, since a pin connected
# afterwards leaves the incremental parasitics inconsistent (EST-0104). A global route put some
# taps up to 140 ps later than the estimate, so each branch is planned 150 ps early, and delay
# buffers on the global route then set the lead. The balance below absorbs the load they add.
set lead 95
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

foreach branch $branches {
  lassign $branch sram clock_pin estimate
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set here [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $clock_pin -location $here -buffer_name sram_clock_buffer -net_name sram_clock
}

set branch_inputs {}
foreach branch $branches {
  lassign $branch sram clock_pin
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set driver [[[$pin getNet] getFirstOutput] getInst]
  lappend branch_inputs [list $clock_pin [get_pins [$driver getName]/A] [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
}

# PARASITICS
# Placement estimates of the clock wires came out 10 to 140 ps short of a global route's, mostly
# on the nets to the clock gates. The tree is balanced and repaired on a global route instead,
# which follows each edit incrementally.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental

proc refresh_parasitics {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# BRANCH BALANCE
# The tree builder puts the clock gates on a tree of their own and estimates the branches below
# them, so the flops of different gates came out up to 180 ps apart at SS. Delay buffers at each
# gate's clock input, and at the leaf buffers of the free-running flops, bring every branch to
# the mean arrival of the latest one, so shift and crossing paths need few hold buffers.

# Register clock pins below a net, through clock buffers, stopping at clock gates
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Each branch is {input pin, register clock pins}: a clock gate's CLK, or a leaf buffer of free-running flops
set clock_branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend clock_branches [list [get_pins [$inst getName]/CLK] [register_clock_pins $output]]
    }
    continue
  }
  if {![is_clock_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![free_running $output]} {
    continue
  }
  set flops {}
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$sink getMaster] isBlock] && [[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]]} {
      lappend flops [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $flops] > 0} {
    lappend clock_branches [list [get_pins [$inst getName]/A] $flops]
  }
}

proc branch_mean {branch} {
  set sum 0.0
  set count 0
  foreach pin [lindex $branch 1] {
    set time [arrival $pin slow any]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc branch_clock {branch} {
  set input [lindex $branch 0]
  sta::worst_slack_cmd max
  set clocks [dict keys [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise 1]]
  if {[llength $clocks] != 1} {
    error "clock branch at [get_full_name $input] sees [llength $clocks] clocks"
  }
  return [lindex $clocks 0]
}

set targets {}
set means {}
set clocks {}
foreach branch $clock_branches {
  set mean [branch_mean $branch]
  if {$mean eq ""} {
    error "no clock arrival below [get_full_name [lindex $branch 0]]"
  }
  set clock [branch_clock $branch]
  lappend clocks $clock
  lappend means $mean
  if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} {
    dict set targets $clock $mean
  }
}
puts "Branch balance: [llength $clock_branches] branches, latest mean [dict get $targets clk] ps (clk), [dict get $targets axi_clk] ps (axi_clk)"
puts [format "Branch balance: branch means %.1f to %.1f ps before" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# A BUFx2 adds about 20 ps at SS, so a branch gets up to one buffer per 25 ps it lacks a round
set delay_buffers 0
for {set round 0} {$round < 20} {incr round} {
  set early 0
  set index 0
  foreach branch $clock_branches {
    set mean [lindex $means $index]
    set lack [expr {[dict get $targets [lindex $clocks $index]] - $mean}]
    incr index
    if {$lack < 8} {
      continue
    }
    incr early
    set input [lindex $branch 0]
    set location [lrange [[sta::sta_to_db_pin $input] getAvgXY] 1 2]
    set here [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    for {set count 0} {$count < max(1, int($lack / 25))} {incr count} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $input -location $here -buffer_name clock_balance -net_name clock_balance_net
      incr delay_buffers
    }
  }
  if {$early == 0} {
    break
  }
  refresh_parasitics
  set means {}
  foreach branch $clock_branches {
    lappend means [branch_mean $branch]
  }
}
puts [format "Branch balance: %d delay buffers in %d rounds, branch means %.1f to %.1f ps after" $delay_buffers $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# AXI CLOCK ROOT
# The axi_clk tree drives a twentieth of the flops and comes out far shorter than the clk tree.
# Buffers at its root bring its mean arrival to that of clk, so paths between the clocks see
# no more skew than paths within one.
set roots {}
foreach pin [[[$block findBTerm axi_clk] getNet] getITerms] {
  lappend roots [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  lassign [$pin getAvgXY] found x y
}
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set inserted 0
while {$gap > 10} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $roots -location $location -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  incr inserted
  refresh_parasitics
  set last $gap
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  if {$gap > $last - 5} {
    error "an axi_clk root buffer moved the tree by only [expr {$last - $gap}] ps"
  }
}
puts [format "axi_clk root: %d delay buffers, %.1f ps behind clk" $inserted $gap]

# SRAM CLOCK LEAD
# The balanced tree has a later mean than the placement estimate that chose the taps.
# Delay buffers go in at the input of each branch buffer, a round at a time.
refresh_parasitics
set want [expr {[mean_clock_arrival clk slow] - $lead}]
for {set round 0} {$round < 20} {incr round} {
  refresh_parasitics
  set early {}
  foreach branch $branch_inputs {
    if {[arrival [lindex $branch 0] slow] < $want - 8} {
      lappend early $branch
    }
  }
  foreach branch $early {
    lassign $branch clock_pin input here
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $input -location $here -buffer_name sram_clock_delay -net_name sram_clock_delay_net
  }
  if {[llength $early] == 0} {
    break
  }
}

global_connect
detailed_placement -max_displacement {40 40}
refresh_parasitics

# LEAD REPORT
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach branch $branch_inputs {
    lappend leads [expr {$mean - [arrival [lindex $branch 0] $corner]}]
  }
  set leads [lsort -real $leads]
  puts [format "SRAM clock lead at %s: %.1f to %.1f ps ahead of the mean flop (%.1f ps)" $corner [lindex $leads 0] [lindex $leads end] $mean]
}

# CONSTRAINTS AGAINST THE BALANCED TREE
# The SDC is read again for the reference pins nearest the new mean. Timing repair waits for the
# route stage, which routes afresh: in this session the resizer stopped on stale parasitics after
# the incremental routes (EST-0104), even after a full route.
global_route -end_incremental
set ::clock_tree_built 1
source $::env(TCAM_SDC)
estimate_parasitics -global_routing

# REPORT
report_worst_slack -max
report_worst_slack -min
report_tns
