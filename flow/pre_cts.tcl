# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# flops by an amount that nothing sets. Their clock pins leave the net while the tree is built,
# and the post-tree step hangs them on an early branch of a chosen lead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 and above
set_wire_rc -clock -layer M5

# CLOCK GATES IN THE TREE'S FLAVOUR
# The tree is built from LVT buffers. Clock gates of the same flavour scale with them from SS
# to FF, so that gated and free-running leaves balanced at one corner stay near balance at
# the other. The LVT gate has the RVT gate's footprint and pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> base]} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no LVT twin of $name"
    }
    $inst swapMaster $master
    incr swapped
  }
}
puts "Clock gates: $swapped moved to LVT"
