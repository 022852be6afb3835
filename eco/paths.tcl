# FUNCTIONAL ECO: WORST PATHS THROUGH THE NEW LOGIC
# One corner a session, with the sign-off parasitics of the ECO's layout: setup at the slow
# corner, hold at the fast one, for each group of paths that the counters added.
source [file join [file dirname [file normalize [info script]]] sta_load.tcl]

# PATH GROUPS
# Each is {name from-pins to-pins}; an empty list leaves that end open
set counters [get_cells -quiet {u_counters.*}]
set writes [get_cells -quiet {u_axi_regs.counter_write*}]
set read_data [get_cells -quiet {u_axi_regs.s_axi_rdata*}]
if {[llength $counters] != 67 || [llength $writes] != 38 || [llength $read_data] != 32} {
  error "expected 67 counter, 38 write and 32 read data registers, found [llength $counters], [llength $writes] and [llength $read_data]"
}
set groups [list \
  "into the counters" {} [get_pins -of_objects $counters -filter "direction == input"] \
  "into the write registers" {} [get_pins -of_objects $writes -filter "direction == input"] \
  "counters to read data" [get_pins -of_objects $counters -filter "direction == output"] [get_pins -of_objects $read_data -filter "direction == input"] \
  "write registers onward" [get_pins -of_objects $writes -filter "direction == output"] {} \
]

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $::env(TCAM_PATHS_REPORT) w]
puts $report "[expr {$delay eq "max" ? "Setup" : "Hold"}] at $process, parasitics $::env(TCAM_SPEF)"
foreach {name from to} $groups {
  set args [list -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $from] > 0} {
    lappend args -from $from
  }
  if {[llength $to] > 0} {
    lappend args -to $to
  }
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    error "no path for the group $name"
  }
  set path [lindex $paths 0]
  # The path's slack property is in the session's time unit already, picoseconds with these
  # Liberty files
  set line [format "%-26s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report
