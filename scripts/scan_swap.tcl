set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS FOR SCAN FLOPS
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name.
# The scan input stays open until the chains are stitched after global placement.
source [file join [file dirname [info script]] scan_twin.tcl]
set swapped 0
foreach inst [$block getInsts] {
  set scan_master [scan_twin [$inst getMaster]]
  if {$scan_master eq ""} {
    continue
  }
  set name [$inst getName]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "Swapped $swapped flops for scan flops"
