# FUNCTIONAL ECO: WORST PATHS THROUGH THE NEW LOGIC
# One corner a session, with the sign-off parasitics of the ECO's layout: setup at the slow
# corner, hold at the fast one, for each group of paths that the counters added.
set corner $::env(TCAM_CORNER)
if {$corner ni {slow fast}} {
  error "TCAM_CORNER is '$corner', not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$version.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TCAM_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TCAM_SDC)
source $platform/setRC.tcl
read_spef -corner $corner $::env(TCAM_SPEF)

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
