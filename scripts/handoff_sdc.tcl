# LIBRARIES
# One corner a session, since the clock arrivals that the port delays count from mix when two are loaded
set mode $::env(TCAM_MODE)
if {$mode ni {func shift}} {
  error "TCAM_MODE is '$mode', not func or shift"
}
set corner $::env(TCAM_CORNER)
if {$corner ni {slow fast}} {
  error "TCAM_CORNER is '$corner', not slow or fast"
}
set role $::env(TCAM_SDC_ROLE)
if {$role ni {project resolved}} {
  error "TCAM_SDC_ROLE is '$role', not project or resolved"
}
set process [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set output $::env(TCAM_HANDOFF_DIR)
# The clock gates' falling arc from CLK to GCLK carries a condition. With scan_en at 1, OpenSTA
# then disables the gate's default arc too, and every gated register loses its clock in shift.
# The condition is dropped from a copy of each SEQ library, as sign-off does.
file mkdir $output/sdc_check/liberty
foreach flavour {RVT LVT SLVT} {
  set library asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  set channel [open $platform/lib/NLDM/$library]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "$library has no conditional clock gate arc to drop"
  }
  set channel [open $output/sdc_check/liberty/$library w]
  puts -nonewline $channel $text
  close $channel
}
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
define_corners $corner
tcam_read_libraries $corner $process $output/sdc_check/liberty

# DATABASE
read_db $::env(TCAM_ODB)

# PARASITICS
# The hand-off's own SPEF, which names a flat layout with | between levels where a name holds a slash
set spef $output/tcam_stage_$corner.spef
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# CONSTRAINTS
# Read as sign-off reads them, with the tree built and every clock propagated
set sdc $::env(TCAM_SDC)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Once an SDC has asked for an arrival, a later load reaches the nets only when the SPEF is read again
read_parasitics $spef

if {$role eq "resolved" && [info commands at_mean_arrival] ne ""} {
  error "$sdc loads at_mean_arrival, so it does not stand alone"
}

if {$role eq "project"} {
  # REFERENCE REGISTERS
  # Each at_mean_arrival picks the register nearest the clock's mean arrival, and the
  # port delays count from that register's clock pin
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock name]} {
      error "reference register '$key' not understood"
    }
    if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $name} {
      error "$sdc refers $clock to two registers, [lindex [dict get $references $clock] 0] and $name"
    }
    set pin $::clock_arrival::chosen($key)
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {!($early > -1e6 && $late < 1e6)} {
      error "$clock does not reach its reference register $name"
    }
    dict set references $clock [list $name $early $late]
    puts [format "%s: reference register %s, %.3f ps early and %.3f ps late at %s" $clock $name $early $late $process]
  }

  # RESOLVED CONSTRAINTS
  # The timer takes the reference pin's late arrival for every setup check and its early one for
  # every hold check, outputs included. So -max delays move by the late arrival and -min delays
  # by the early one, added on inputs and taken off outputs.
  set channel [open $sdc]
  set lines [split [read -nonewline $channel] \n]
  close $channel

  set variables {}
  set resolved {}
  set number 0
  foreach line $lines {
    incr number
    set place "$sdc line $number"
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
      if {[catch {exec grep -c {proc at_mean_arrival} $file}]} {
        error "$place sources $file, which the hand-off SDC can't carry"
      }
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      if {![dict exists $references $clock]} {
        error "$place: no reference register for $clock"
      }
      lassign [dict get $references $clock] name early late
      dict set variables $variable $clock
      lappend resolved [format "# Delays on %s count from its edge at the %s pin. They include the clock's arrival at %s" $clock $clock $process]
      lappend resolved [format "# at %s, the register nearest its mean arrival: %.3f ps late and %.3f ps early." $name $late $early]
      lappend resolved "set_propagated_clock \[get_clocks $clock\]"
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side delay objects]} {
      if {![dict exists $variables $variable]} {
        error "$place: \$$variable is not set from at_mean_arrival"
      }
      if {![string is double -strict $delay]} {
        error "$place: delay '$delay' is not a number"
      }
      set clock [dict get $variables $variable]
      lassign [dict get $references $clock] name early late
      set offset [expr {$side eq "max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      lappend resolved [format "%s -clock %s -%s %.3f %s" $command $clock $side $value $objects]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin} $line]} {
      error "$place: '$line' is not a form that can be resolved"
    } else {
      foreach variable [dict keys $variables] {
        if {[regexp "\\\$$variable\\M" $line]} {
          error "$place uses \$$variable outside a port delay"
        }
      }
      lappend resolved $line
    }
  }
  if {[dict size $variables] == 0} {
    error "$sdc has no at_mean_arrival to resolve"
  }

  set text [string trimleft [join $resolved \n] \n]
  foreach pattern {{(^|\n)\s*source\s} {\{\*\}\$} {(^|[\s\{\"\[])/[A-Za-z]}} {
    if {[regexp $pattern $text found]} {
      error "resolved $sdc still holds '[string trim $found]'"
    }
  }
  set resolved_sdc $output/tcam_stage_$corner.$mode.sdc
  set channel [open $resolved_sdc w]
  puts $channel $text
  close $channel
  puts "Resolved SDC: $resolved_sdc"
}

# PORT SLACK
# Worst setup and hold slack of the paths from and to each port group
set groups {
  input hdr_in hdr_in_*
  input s_axi s_axi_*
  input rst_n rst_n
  input axi_rst_n axi_rst_n
  input scan_in scan_in*
  output hdr_out hdr_out_*
  output res res_*
  output s_axi s_axi_*
  output scan_out scan_out*
}
set report_file $output/sdc_check/${mode}_${corner}_$role.txt
set report [open $report_file w]
foreach {direction name pattern} $groups {
  set ports [get_ports -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    error "no $direction port matches $pattern"
  }
  set along [dict get {input -from output -to} $direction]
  foreach {side check} {max setup min hold} {
    set slacks {}
    foreach end [find_timing_paths $along $ports -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $end slack]
    }
    set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts $report "$check $direction $name $worst"
  }
}
puts $report end
close $report
puts "Port slack: $report_file"
