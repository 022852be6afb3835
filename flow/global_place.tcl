source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# SUPPLIES
# The port buffers that global placement adds join the supply nets
global_connect

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer left some clock gates far from the registers that they drive (up to 130 um on the
# first full pass), where the tree builds each gate a branch of its own. Each gate moves to the
# centre of its registers, so that its branch stays short and like the free-running ones; the
# detailed placement legalises it there.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 5 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved_gates
  }
}
puts "clock gates: $moved_gates moved to the centre of their registers"
