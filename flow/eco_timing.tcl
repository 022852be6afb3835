# ECO SESSIONS: LOADING AND TIMING
# Sourced by the extraction session (flow/eco_extract.tcl) and the edit session (flow/eco.tcl).
# The project's SDC is read afresh rather than the flow's copy: its input delays refer to the
# register nearest the mean clock arrival, and that register is chosen on the routed tree here,
# as in sign-off, not on the tree stage's global route.
# The caller sets eco_database, the database in the results folder, before sourcing this file
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_database
set ::clock_tree_built 1
source $::env(TCAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Hold path ends below a slack at one corner, worst first, as {pin slack}
proc hold_ends {corner below} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $below -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc worst_setup {corner {through ""}} {
  if {$through eq ""} {
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay max -corner $corner -through $through -group_path_count 1 -sort_by_slack]
  }
  return [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1000.0}]
}

proc timing_summary {label} {
  foreach corner {slow fast} {
    set misses [hold_ends $corner 0]
    set worst [expr {[llength $misses] > 0 ? [lindex $misses 0 1] : 0.0}]
    set total 0.0
    foreach end $misses {
      set total [expr {$total + [lindex $end 1]}]
    }
    puts [format "%s at %s: worst setup %.1f ps, %d hold misses, worst hold %.1f ps, %.1f ps in all" \
      $label $corner [worst_setup $corner] [llength $misses] $worst $total]
  }
  puts [format "%s: %d pins over their slew limit, %d over their capacitance limit" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

