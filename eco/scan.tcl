# FUNCTIONAL ECO: SCAN
# Each new register was made as a scan flop. It takes its scan enable from a new leaf of the
# scan_en tree, and joins the chain whose flop lies nearest:
# a clk register one of chains 0 to 14, an axi_clk register chain 15, so that no chain mixes
# clocks. Reads 2_place.odb and writes 3_scan.odb with the new chain lengths.
source [file join [file dirname [file normalize [info script]]] functional.tcl]
set eco_database 2_place.odb
source $::env(TCAM_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]

set registers {}
set list [open $::env(RESULTS_DIR)/eco_registers.txt]
while {[gets $list line] >= 0} {
  lassign $line kind name clock
  if {$kind eq "new"} {
    dict set registers [eco_db_name $name] $clock
  }
}
close $list

set chains [eco_chains $block 16]
set old_flops {}
dict for {index order} $chains {
  lappend old_flops {*}$order
}

# SCAN ENABLE
# The new flops get scan-enable leaves of their own, up to 16 flops each, hung on the region net
# above the leaf of the nearest old flop, so that no leaf of the release's scan_en tree changes.
# A changed leaf is routed again with its 32 pins, and the router stopped twice on one of those
# pins with DRT-1231 (the SE pins of u_crossbar.key_group[0].key_part[31] and
# columns[1].u_column.match_group[3].match_part[25]).
set waiting {}
dict for {name clock} $registers {
  set flop [$block findInst $name]
  lappend waiting [list $flop {*}[eco_center $flop]]
}
set enable_count 0
set enable_buffers {}
foreach group [eco_split_groups $waiting 16] {
  lassign [eco_group_centre $group] x y
  set best ""
  foreach other $old_flops {
    lassign [eco_center $other] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  set leaf_buffer [[[[lindex $best 1] findITerm SE] getNet] getFirstOutput]
  set leaf_buffer [$leaf_buffer getInst]
  set name "eco_counters_scan_enable_[incr enable_count]"
  lappend enable_buffers [eco_leaf_buffer $block $leaf_buffer $name $group SE]
  puts "ECO scan: $name beside [$leaf_buffer getName] drives [llength $group] flops"
}
eco_legalise $block $enable_buffers {60 60}
set list [open $::env(RESULTS_DIR)/eco_scan_added.txt w]
foreach buffer $enable_buffers {
  puts $list [$buffer getName]
}
close $list

# CHAINS
set before {}
dict for {index order} $chains {
  dict set before $index [llength $order]
}
dict for {name clock} $registers {
  switch -- $clock {
    clk {set allowed {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}
    axi_clk {set allowed {15}}
    default {error "ECO: $name has clock $clock"}
  }
  set chains [eco_chain_insert $chains $allowed [$block findInst $name]]
}

# The chains are traced again from the layout, to show that every new flop is on one
set traced [eco_chains $block 16]
set report [open $::env(RESULTS_DIR)/eco_chains.txt w]
puts $report "chain  before  after"
set total 0
dict for {index order} $traced {
  puts $report [format "%5d  %6d  %5d" $index [dict get $before $index] [llength $order]]
  incr total [llength $order]
  if {[llength $order] != [llength [dict get $chains $index]]} {
    error "ECO: chain $index traces [llength $order] flops, [llength [dict get $chains $index]] were put on it"
  }
}
close $report
puts "ECO scan: [dict size $registers] flops put on the chains, $total in all"
orfs_write_db $::env(RESULTS_DIR)/3_scan.odb
