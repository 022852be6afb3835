# CLOCK FIXES
# Sourced by the tree stage (flow/post_cts.tcl), which sets the clock on the global route, and by
# the ECO rounds (flow/eco.tcl), which mend what is left on the extracted routes. Needs
# flow/timing.tcl and flow/port_registers.tcl. Flavour swaps keep footprint and pins.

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

# The next slower threshold flavour of a master, or empty
proc slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# LEAF BUFFERS BESIDE THEIR REGISTERS
# The tree builder leaves some leaf buffers at the points of its own tree, far from the cluster
# that they drive: on the second pass clkbuf_4_0__f_clk_regs sat at (158.3, 65.7) um and drove
# 18 registers at x = 73 to 83 um, with up to 134.6 ps of clock-pin slew at TT against 60 ps.
# It also hangs dummy loads on some leaves, and those must go along: on the third pass
# clknet_4_1__leaf_clk_regs kept its buffer at (166.2, 86.8) um with registers at x = 70 to 88 um.
# A leaf buffer that drives only registers and dummy loads moves to the centre of its registers
# when it lies more than the distance (um) from it. With a slew limit (ps), only leaves whose
# register clock pins see more than that move. Returns the number of buffers moved.
proc move_leaf_buffers {distance {slew_limit ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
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
      if {$slew_limit ne ""} {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$slew_limit ne "" && $worst <= $slew_limit} {
      continue
    }
    set count [llength $registers]
    set buffer [$driver getInst]
    set box [$buffer getBBox]
    set x [expr {$sum_x / $count - [$box getDX] / 2}]
    set y [expr {$sum_y / $count - [$box getDY] / 2}]
    set length [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    if {$length <= $distance} {
      continue
    }
    set dx [expr {$x - [$box xMin]}]
    set dy [expr {$y - [$box yMin]}]
    $buffer setLocation $x $y
    foreach dummy $dummies {
      lassign [$dummy getLocation] x0 y0
      $dummy setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    }
    puts [format "Clock leaf %s: %d registers, buffer %s and %d dummy loads moved %.1f um" \
      [$net getName] $count [$buffer getName] [llength $dummies] $length]
    incr moved
  }
  return $moved
}

# SRAM CLOCK LEAD
proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_leads {corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach sram [srams] {
    lappend leads [expr {$mean - [arrival [get_pins [$sram getName]/clk] $corner]}]
  }
  return [lsort -real $leads]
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

# A branch whose lead at SS is under low takes a faster flavour on its cells, one at a time from
# the SRAM up, until it reaches low; a swap that would take it past high is undone. The
# branches drive no register, so the mean stays as it is. Returns the number of swaps.
proc raise_sram_leads {low high} {
  set mean [mean_clock_arrival clk slow]
  set swaps 0
  foreach sram [srams] {
    set pin [get_pins [$sram getName]/clk]
    foreach pass {1 2} {
      foreach cell [branch_cells $sram] {
        set lead [expr {$mean - [arrival $pin slow]}]
        if {$lead >= $low} {
          break
        }
        set master [[$cell getMaster] getName]
        if {![swap_faster $cell]} {
          continue
        }
        set after [expr {$mean - [arrival $pin slow]}]
        puts [format "SRAM %s: %s to %s, lead %.1f to %.1f ps" [$sram getName] [$cell getName] \
          [[$cell getMaster] getName] $lead $after]
        if {$after > $high} {
          replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
          break
        }
        incr swaps
      }
    }
  }
  foreach corner {slow fast} {
    set leads [sram_leads $corner]
    puts [format "SRAM clock lead at %s: %.1f to %.1f ps" $corner [lindex $leads 0] [lindex $leads end]]
  }
  return $swaps
}

# PORT REGISTERS
# The port groups as a dict of group to {clock registers}
proc port_register_groups {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set registers [$inst getName] 1
    }
  }
  set groups {}
  foreach {group clock patterns} $::port_groups {
    set names {}
    foreach pattern $patterns {
      lappend names {*}[port_registers $pattern $registers]
    }
    dict set groups $group [list $clock [lsort -unique $names]]
  }
  return $groups
}

# Clock cells above a register up to and including its clock gate; with no gate, the leaf buffer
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
  return [lrange $cells 0 0]
}

# Offsets of a group's registers from their clock's mean arrival at one corner, sorted
proc port_offsets {groups group corner} {
  lassign [dict get $groups $group] clock names
  set mean [mean_clock_arrival $clock $corner]
  set offsets {}
  foreach name $names {
    lappend offsets [expr {[arrival [get_pins $name/CLK] $corner $clock] - $mean}]
  }
  return [lsort -real $offsets]
}

# Registers of each group later than its limit (ps after the mean, a dict of group to limit) at
# SS or FF get the next faster flavour on the clock cells above them, in up to three rounds.
# Returns the number of swaps.
proc speed_up_port_registers {groups limits} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < 3} {incr round} {
    set cells {}
    set late 0
    foreach corner {slow fast} {
      dict for {group limit} $limits {
        lassign [dict get $groups $group] clock names
        set mean [mean_clock_arrival $clock $corner]
        foreach name $names {
          if {[arrival [get_pins $name/CLK] $corner $clock] - $mean <= $limit} {
            continue
          }
          incr late
          foreach cell [clock_cells_above [$block findInst $name]] {
            dict set cells [$cell getName] $cell
          }
        }
      }
    }
    set swapped 0
    dict for {name cell} $cells {
      incr swapped [swap_faster $cell]
    }
    puts "Port registers round $round: $late late at a corner, $swapped clock cells made faster"
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  dict for {group entry} $groups {
    foreach corner {slow fast} {
      set offsets [port_offsets $groups $group $corner]
      puts [format "Port registers %s at %s: %+.1f to %+.1f ps" $group $corner [lindex $offsets 0] [lindex $offsets end]]
    }
  }
  return $swaps
}

# CLOCK ROOTS
# The tree stage balances the two clocks on its global route, which the extraction then moves
# unevenly. On the 1.2 candidate (flow at 336d15f) axi_clk minus clk read +3.2 ps at SS on the
# route stage's global route (scripts/clock_report.tcl on 5_1_grt.odb) but -19.2 ps at SS and
# -13.3 ps at FF on the sign-off parasitics: the extraction took 45.5 ps off the axi_clk mean and
# 23.0 ps off that of clk. axi_clk, the shorter tree, begins with chains of stacked delay
# buffers, whose short nets the global route overestimates.

# The chains of buffers from a clock port, each down to the first buffer that drives more than
# one load
proc root_chains {clock} {
  set chains {}
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set chain {}
    set inst [$iterm getInst]
    while {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [lindex $loads 0]
    }
    lappend chains $chain
  }
  return $chains
}

# axi_clk mean minus clk mean at SS and FF, averaged: the two corners count in ps alike
proc root_gap {} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_clock_arrival axi_clk $corner] - [mean_clock_arrival clk $corner]) / 2.0}]
  }
  return $gap
}

# While the two means lie more than the limit (ps) apart, one buffer in every root chain of the
# earlier clock takes the next slower flavour, or, once none is left, one in every chain of the
# later clock the next faster. A step that leaves the gap no smaller is undone and ends the
# balance. Footprints stay, so no wire changes. Returns the number of swaps.
proc balance_clock_roots {limit} {
  set swaps 0
  for {set step 0} {$step < 12} {incr step} {
    set gap [root_gap]
    if {abs($gap) <= $limit} {
      break
    }
    set early [expr {$gap < 0 ? "axi_clk" : "clk"}]
    set late [expr {$gap < 0 ? "clk" : "axi_clk"}]
    set changes {}
    foreach {clock rule} [list $early slower $late faster] {
      set changes {}
      foreach chain [root_chains $clock] {
        set change ""
        foreach inst $chain {
          set master [[$inst getMaster] getName]
          set to [$rule $master]
          if {$to ne ""} {
            set change [list $inst $master $to]
            break
          }
        }
        if {$change eq ""} {
          set changes {}
          break
        }
        lappend changes $change
      }
      if {[llength $changes] > 0} {
        break
      }
    }
    if {[llength $changes] == 0} {
      puts [format "Clock roots: no chain buffer left to change, gap %+.1f ps" $gap]
      break
    }
    foreach change $changes {
      lassign $change inst from to
      swap_master $inst $to
    }
    set after [root_gap]
    if {abs($after) >= abs($gap)} {
      foreach change $changes {
        lassign $change inst from to
        swap_master $inst $from
      }
      break
    }
    incr swaps [llength $changes]
  }
  foreach corner {slow fast} {
    puts [format "Clock roots at %s: clk %.1f ps, axi_clk %.1f ps, axi_clk - clk %+.1f ps" $corner \
      [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] \
      [expr {[mean_clock_arrival axi_clk $corner] - [mean_clock_arrival clk $corner]}]]
  }
  return $swaps
}
