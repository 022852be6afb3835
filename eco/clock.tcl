# FUNCTIONAL ECO: CLOCK
# Each new register is a free-running flop, so it takes a leaf of its clock that drives only
# ungated, free-running flops: no clock gate above it, no SRAM, no clock gate and no port
# register below it. A leaf within reach takes a few of them. The rest are grouped by place, and
# each group gets a new leaf buffer hung on the branch above the nearest free-running leaf, at
# the same depth as that leaf, so that its insertion delay stays close to the others'. No cell of the
# tree moves or changes size. Reads 3_scan.odb and writes 4_clock.odb.
set flow_dir $::env(TCAM_FLOW_DIR)
source [file join [file dirname [file normalize [info script]]] functional.tcl]
set eco_database 3_scan.odb
source $flow_dir/eco_timing.tcl
source $flow_dir/port_registers.tcl
source $flow_dir/clock_fixes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf may take this many new flops within this distance (um)
set leaf_room 4
set leaf_reach 20.0
# A new leaf buffer drives up to this many, as the tree's own leaves do
set group_size 16

set registers {}
set list [open $::env(RESULTS_DIR)/eco_registers.txt]
while {[gets $list line] >= 0} {
  lassign $line kind name clock
  if {$kind eq "new"} {
    dict set registers [eco_db_name $name] $clock
  }
}
close $list

set port_registers {}
dict for {group entry} [port_register_groups] {
  foreach name [lindex $entry 1] {
    dict set port_registers $name 1
  }
}

# FREE-RUNNING LEAVES
# The nets reached from a clock port through buffers alone. A dummy load that the tree builder
# hung on a leaf, a buffer that drives nothing, doesn't count as a load.
proc dummy_load {iterm} {
  set inst [$iterm getInst]
  if {![eco_is_buffer $inst]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
}

# Returns the leaves that may take new flops, and every free-running net that drives flops, on
# whose branch a new leaf buffer may hang
proc free_leaves {block port port_registers} {
  set leaves {}
  set branches {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dummy_load $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [eco_master_kind [$inst getMaster]]
      if {[eco_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr others
      } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
        if {[dict exists $port_registers [$inst getName]]} {
          incr others
        }
      } else {
        incr others
      }
    }
    if {$flops > 0 && [$net getFirstOutput] ne "NULL"} {
      lappend branches $net
      if {$others == 0} {
        lappend leaves $net
      }
    }
  }
  return [list $leaves $branches]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set report [open $::env(RESULTS_DIR)/eco_clock.txt w]
set leaf_count 0
foreach port {clk axi_clk} {
  lassign [free_leaves $block $port $port_registers] leaves branches
  set places {}
  foreach net $branches {
    dict set places $net [eco_center [[$net getFirstOutput] getInst]]
    set taken($net) 0
  }
  puts "ECO clock: $port has [llength $leaves] leaves that drive only free-running flops, and [llength $branches] free-running leaves in all"

  # Near leaves first
  set waiting {}
  dict for {name clock} $registers {
    if {$clock ne $port} {
      continue
    }
    set flop [$block findInst $name]
    set here [eco_center $flop]
    set best ""
    foreach net $leaves {
      set far [expr {[distance $here [dict get $places $net]] / double($dbu)}]
      if {$far <= $leaf_reach && $taken($net) < $leaf_room && ($best eq "" || $far < [lindex $best 0])} {
        set best [list $far $net]
      }
    }
    if {$best eq ""} {
      lappend waiting [list $flop {*}$here]
      continue
    }
    set net [lindex $best 1]
    [$flop findITerm CLK] connect $net
    incr taken($net)
    puts $report [format "%s %s leaf %s at %.1f um" $port $name [$net getName] [lindex $best 0]]
  }

  # New leaf buffers for the rest
  foreach group [eco_split_groups $waiting $group_size] {
    if {[llength $group] == 0} {
      continue
    }
    set centre [eco_group_centre $group]
    set nearest ""
    foreach net $branches {
      set far [distance $centre [dict get $places $net]]
      if {$nearest eq "" || $far < [lindex $nearest 0]} {
        set nearest [list $far $net]
      }
    }
    set sibling [[[lindex $nearest 1] getFirstOutput] getInst]
    set branch [[$sibling findITerm A] getNet]
    set name "eco_counters_clock_leaf_[incr leaf_count]"
    eco_leaf_buffer $block $sibling $name $group CLK
    puts $report [format "%s new leaf %s on %s beside %s, %d flops" $port $name [$branch getName] [$sibling getName] [llength $group]]
  }
}
close $report

# Every new register has its clock
dict for {name clock} $registers {
  if {[[[$block findInst $name] findITerm CLK] getNet] eq "NULL"} {
    error "ECO: $name has no clock"
  }
}

set buffers {}
set list [open $::env(RESULTS_DIR)/eco_clock_added.txt w]
for {set i 1} {$i <= $leaf_count} {incr i} {
  lappend buffers [$block findInst "eco_counters_clock_leaf_$i"]
  puts $list "eco_counters_clock_leaf_$i"
}
close $list
if {[llength $buffers] > 0} {
  eco_legalise $block $buffers {60 60}
}
check_placement
puts "ECO clock: $leaf_count new leaf buffers"
orfs_write_db $::env(RESULTS_DIR)/4_clock.odb
