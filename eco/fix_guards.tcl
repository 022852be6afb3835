# FUNCTIONAL ECO: SPOILED START DATABASES FOR THE FIX STAGE'S GUARDS
# make counters-fix-guards runs the fix stage (eco/fix.tcl) on the repair stage's layout with a
# bad input, and expects the stage to stop with its guard's message. This script writes a copy of
# the start database, release 1.2's final one, spoiled at the buffer of port s_axi_awvalid, whose
# output the fix stage moves a new gate to:
#   resized  the buffer has another size in the copy, so the repaired layout seems to have
#            resized a start cell
#   port     the buffer has another name in the copy, so the port seems to drive the new gate
#            with no buffer of the start layout
#   TCAM_GUARD            resized or port
#   TCAM_START_ODB        the start database to read
#   TCAM_GUARD_ODB        the spoiled copy to write
set guard $::env(TCAM_GUARD)
if {$guard ni {resized port}} {
  error "TCAM_GUARD is '$guard', not resized or port"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TCAM_START_ODB)
set block [[$db getChip] getBlock]

set port [$block findBTerm s_axi_awvalid]
if {$port eq "NULL"} {
  error "no port s_axi_awvalid in $::env(TCAM_START_ODB)"
}
set buffers {}
foreach iterm [[$port getNet] getITerms] {
  if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    lappend buffers [$iterm getInst]
  }
}
if {[llength $buffers] != 1} {
  error "port s_axi_awvalid has [llength $buffers] buffers in the start database, not 1"
}
set buffer [lindex $buffers 0]
set name [$buffer getName]
set master [[$buffer getMaster] getName]

if {$guard eq "resized"} {
  # The delay cell one size down, or the buffer one size up
  if {![regexp {^(HB|BUFx)(\d)(.*)$} $master -> family size rest]} {
    error "the buffer $name is a $master, which this script cannot resize"
  }
  set other [expr {$size > 1 ? $size - 1 : $size + 1}]
  set new_master [$db findMaster $family$other$rest]
  if {$new_master eq "NULL"} {
    error "no master $family$other$rest for the buffer $name"
  }
  $buffer swapMaster $new_master
  puts "guard resized: $name is a [[$buffer getMaster] getName] in the copy, a $master in the start database"
} else {
  if {![$buffer rename ${name}_renamed]} {
    error "the buffer $name could not be renamed"
  }
  puts "guard port: $name ($master) is ${name}_renamed in the copy"
}
odb::write_db $db $::env(TCAM_GUARD_ODB)
