# FUNCTIONAL ECO: SHARED PROCEDURES
# No tool here computes a functional patch, so these procedures do it on the database. The new
# synthesis is read into a database of its own, and the cones of the registers that
# eco/compare.py found new or changed are copied into the layout. Register names match between the two syntheses and the layout, gate and net
# names don't. The result is proved by sign-off's equivalence check against the new synthesis.

proc eco_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc eco_master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    return register
  }
  if {[string match TIE* $name]} {
    return tie
  }
  return logic
}

# A netlist name as the database holds it, with its brackets escaped
proc eco_db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# CONE COPY
# Returns the layout's net for a net of the new synthesis. Registers, macros and ports are taken
# from the layout by name. Any other driver is copied as a new cell, with its inputs copied the
# same way, so that only the part of a cone that the layout lacks is added.
set ::eco_added_cells {}
set ::eco_cell_count 0

proc eco_new_net {block prefix} {
  incr ::eco_cell_count
  return [odb::dbNet_create $block "${prefix}_net_$::eco_cell_count"]
}

proc eco_output_net {inst pin prefix} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port's net, or the output of the one buffer that it drives
proc eco_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "ECO: the layout has no port $name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_copy_net {block new_net prefix} {
  if {$new_net eq "NULL"} {
    return "NULL"
  }
  set key [$new_net getName]
  if {[info exists ::eco_copied($key)]} {
    return $::eco_copied($key)
  }
  set driver [$new_net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$new_net getBTerms]
    if {[llength $ports] == 0} {
      error "ECO: net $key of the new synthesis has no driver"
    }
    set net [eco_port_net $block [[lindex $ports 0] getName]]
  } else {
    set source [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[eco_master_kind [$source getMaster]] in {register macro}} {
      set inst [$block findInst [$source getName]]
      if {$inst eq "NULL"} {
        error "ECO: the layout has no [$source getName]"
      }
      set net [eco_output_net $inst $pin $prefix]
    } else {
      set master [[ord::get_db] findMaster [[$source getMaster] getName]]
      incr ::eco_cell_count
      set inst [odb::dbInst_create $block $master "${prefix}_$::eco_cell_count"]
      lappend ::eco_added_cells $inst
      set net [eco_new_net $block $prefix]
      [$inst findITerm $pin] connect $net
      set ::eco_copied($key) $net
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set input [eco_copy_net $block [$iterm getNet] $prefix]
          if {$input ne "NULL"} {
            [$inst findITerm [[$iterm getMTerm] getName]] connect $input
          }
        }
      }
    }
  }
  set ::eco_copied($key) $net
  return $net
}

# NEW REGISTERS
# Each new register is made as the scan twin of its synthesised flop, with the same name, so that
# sign-off's register comparison finds it. The clock and scan input are connected in later steps.
source [file join [file dirname [file normalize [info script]]] .. scripts scan_twin.tcl]

proc eco_add_register {block new_inst} {
  set master [scan_twin [$new_inst getMaster]]
  if {$master eq ""} {
    error "ECO: no scan twin for [$new_inst getName] ([[$new_inst getMaster] getName])"
  }
  set master [[ord::get_db] findMaster [$master getName]]
  return [odb::dbInst_create $block $master [$new_inst getName]]
}

# DEAD GATES
# Logic cells whose outputs drive nothing are removed, and then those that fed only them.
proc eco_sweep {block candidates} {
  set removed {}
  while {[llength $candidates] > 0} {
    set next {}
    foreach inst $candidates {
      if {[eco_master_kind [$inst getMaster]] ne "logic"} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
          }
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
          lappend next [[$net getFirstOutput] getInst]
        }
      }
      lappend removed [$inst getName]
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  return $removed
}

# PLACEMENT
# New cells start at the mean of the placed cells that they connect to, a few passes over the
# list so that chains of new cells spread between their ends. The detailed placer then puts them
# on free sites, with every other cell locked. Each new cell keeps 4 free sites on either side:
# without them the counters' 600 cells filled every gap around one point of the AXI block, and
# the router was left with 258 violations there after 9 passes, falling by a few a pass.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_seed_places {insts passes} {
  foreach inst $insts {
    set placed([$inst getName]) 0
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[info exists placed($name)] && !$placed($name)} {
            continue
          }
          lassign [eco_center $neighbour] cx cy
          set x [expr {$x + $cx}]
          set y [expr {$y + $cy}]
          incr count
        }
        foreach port [$net getBTerms] {
          lassign [$port getFirstPinLocation] found px py
          if {$found} {
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        $inst setPlacementStatus PLACED
        set placed([$inst getName]) 1
      }
    }
  }
  foreach inst $insts {
    if {!$placed([$inst getName])} {
      error "ECO: [$inst getName] connects to no placed cell"
    }
  }
}

proc eco_legalise {block new_insts displacement} {
  set new {}
  foreach inst $new_insts {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set cells [get_cells [lmap inst $new_insts {$inst getName}]]
  set_placement_padding -instances $cells -left 4 -right 4
  detailed_placement -max_displacement $displacement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# GROUPS
# Splits a list of {inst x y} in halves across its longer side until each part fits a leaf
proc eco_split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [eco_split_groups [lrange $sorted $half end] $size]]
}

# The mean place of a group of {inst x y}
proc eco_group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# A new leaf buffer of a tree, a twin of a sibling leaf's buffer on the same parent net, at the
# centre of a group of {inst x y}, driving the given pin of each. Returns the buffer.
proc eco_leaf_buffer {block sibling name group pin} {
  lassign [eco_group_centre $group] x y
  set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [[[$sibling findITerm Y] getNet] getSigType]
  [$buffer findITerm Y] connect $net
  foreach item $group {
    [[lindex $item 0] findITerm $pin] connect $net
  }
  return $buffer
}

# SCAN CHAINS
# The order of each chain is read from the layout, from its scan input through the SI pins.
proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_chain_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[eco_is_buffer $inst]} {
      set found [eco_chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc eco_chains {block count} {
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set order {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {$net ne "NULL"} {
      set flop [eco_chain_next $net]
      if {$flop eq ""} {
        break
      }
      lappend order $flop
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $order
  }
  return $chains
}

# Puts a new flop into the chain after the nearest flop of the given chains that isn't a
# chain's last, and returns the chains with it
proc eco_chain_insert {chains allowed flop} {
  lassign [eco_center $flop] x y
  set best ""
  foreach index $allowed {
    set order [dict get $chains $index]
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      lassign [eco_center [lindex $order $i]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $i]
      }
    }
  }
  lassign $best distance index position
  set order [dict get $chains $index]
  set next [lindex $order [expr {$position + 1}]]
  set shift_in [$next findITerm SI]
  set net [$shift_in getNet]
  $shift_in disconnect
  [$flop findITerm SI] connect $net
  $shift_in connect [eco_output_net $flop QN eco]
  dict set chains $index [linsert $order [expr {$position + 1}] $flop]
  return $chains
}
