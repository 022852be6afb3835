# FUNCTIONAL ECO: HOLD FROM INPUT PINS
# The worst hold path from each named input pin at the fast corner, on one layout with its
# sign-off parasitics. Compares release 1.2's and the ECO's layouts at pins where the ECO's repair
# stage put a hold cell.
#   TCAM_PORTS         the input pins, separated by spaces
#   TCAM_HOLD_REPORT   the table to write
set ::env(TCAM_CORNER) fast
source [file join [file dirname [file normalize [info script]]] sta_load.tcl]

set report [open $::env(TCAM_HOLD_REPORT) w]
puts $report "Hold at FF from input pins, $::env(TCAM_ODB), parasitics $::env(TCAM_SPEF)"
foreach name $::env(TCAM_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no input pin $name"
  }
  set paths [find_timing_paths -path_delay min -corner fast -from $port -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no hold path from $name"
  }
  set path [lindex $paths 0]
  # The slack is in the session's time unit, picoseconds with these Liberty files
  set line [format "%-18s %8.1f ps  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report
