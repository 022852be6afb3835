# FUNCTIONAL ECO: PLACEMENT
# The added cells go to free sites beside the cells that they connect to, with every cell of the
# signed-off layout locked. Reads 1_patch.odb and writes 2_place.odb.
source [file join [file dirname [file normalize [info script]]] functional.tcl]
set eco_database 1_patch.odb
source $::env(TCAM_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]

set added {}
set list [open $::env(RESULTS_DIR)/eco_added.txt]
while {[gets $list name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: added cell $name is not in the database"
  }
  lappend added $inst
}
close $list

eco_seed_places $added 4
eco_legalise $block $added {60 60}
check_placement

puts "ECO placement: [llength $added] cells placed"
orfs_write_db $::env(RESULTS_DIR)/2_place.odb
