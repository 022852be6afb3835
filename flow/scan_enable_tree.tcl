# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, over 10,000 pins. Both modes hold it constant,
# so the timing repairs leave it as one net. Buffers by location keep its slew and load legal:
# leaves of up to 40 pins, a middle level over regions of the core, and one buffer at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffers the loads of a net in tiles of the given size, up to a number of loads a buffer
proc buffer_by_tile {net tile fanout cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles {}
  foreach iterm [load_pins $net] {
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]]
    dict lappend tiles $key [list $iterm $x $y]
  }
  set buffers 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lassign $member iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
      incr buffers
    }
  }
  return $buffers
}

# The chains were stitched since the last estimate, and buffer insertion needs a current one
estimate_parasitics -placement

set leaves [buffer_by_tile $scan_enable 20 40 BUFx4f_ASAP7_75t_R scan_enable_leaf]
set middles [buffer_by_tile $scan_enable 90 24 BUFx12f_ASAP7_75t_R scan_enable_region]

lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
set roots {}
foreach iterm [load_pins $scan_enable] {
  lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $roots -location [list [expr {$pin_x / double($dbu)}] [expr {($pin_y / double($dbu)) - 5}]] -buffer_name scan_enable_root -net_name scan_enable_root_net
puts "scan_en tree: 1 root, $middles region and $leaves leaf buffers"
