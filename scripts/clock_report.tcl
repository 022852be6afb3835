# LIBRARIES
# One corner a session, since some figures mix corners when two are loaded
set corner $::env(TCAM_CORNER)
if {$corner ni {slow fast}} {
  error "TCAM_CORNER is '$corner', not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
define_corners $corner
tcam_read_libraries $corner $process

# DATABASE
set database $::env(TCAM_ODB)
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# Arrivals are measured as sign-off measures them for the port budgets
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TCAM_SDC)

# PARASITICS
source $platform/setRC.tcl
set spef_variable TCAM_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
  read_spef -corner $corner $::env($spef_variable)
  set parasitics "SPEF $::env($spef_variable)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# REGISTER ARRIVALS
# Each register's latency is taken midway between early and late. The SRAMs are left out
# here and measured on their own below.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals {}
set sink_nets {}
foreach clock {clk axi_clk} {
  if {![dict exists $latencies $clock]} {
    error "no register has an arrival of $clock: is the tree built and the clock propagated?"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} {
      error "[get_full_name $pin] has no $clock arrival at the $corner corner"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set arrivals $clock [$inst getName] [sta::time_sta_ui [dict get $corners $corner]]
    dict set sink_nets $clock [$inst getName] [[sta::sta_to_db_pin $pin] getNet]
  }
}

# FREE-RUNNING AND GATED SINKS
# A sink is gated when its clock passes a clock gate on the way up to the port
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  if {[llength [$net getBTerms]] > 0} {
    set source free-running
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source gated
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        error "clock net $name is driven by [$inst getName], which is neither a buffer nor a clock gate"
      }
      set source [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  dict set clock_sources $name $source
  return $source
}

set groups {}
dict for {clock sinks} $arrivals {
  dict for {name time} $sinks {
    dict lappend groups $clock,all $time
    dict lappend groups $clock,[clock_source [dict get $sink_nets $clock $name]] $time
  }
}

# PORT REGISTERS
source [file join [file dirname [file normalize [info script]]] .. flow port_registers.tcl]

# SRAM CLOCK PINS
set package [file join [file dirname [file normalize [info script]]] .. rtl tcam_pkg.sv]
set file [open $package]
set text [read $file]
close $file
if {![regexp {localparam\s+int\s+SLICES\s*=\s*([0-9]+)\s*;} $text -> slices]} {
  error "no SLICES in $package"
}

set leads {}
set mean_clk [mean_clock_arrival clk $corner]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    error "SRAM [$inst getName] has no clk arrival at its clock pin"
  }
  lappend leads [expr {$mean_clk - [sta::time_sta_ui [dict get $times clk $corner]]}]
}
if {[llength $leads] != $slices} {
  error "found [llength $leads] SRAM clock pins, and the package has $slices slices"
}
set leads [lsort -real $leads]

# BUFFERS
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set kinds {}
set hold_buffers 0
set clock_buffers 0
set dummy_loads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set kinds $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  if {![dict get $kinds $master]} {
    continue
  }
  # The resizer's hold buffers, the endpoint loops' cells and any delay cell
  if {[regexp {^(hold|hold_endpoint|eco[0-9]*_hold)[_0-9]*$} [$inst getName]] || [string match HB* $master]} {
    incr hold_buffers
  }
  set output [$inst getFirstOutput]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $clock_nets [[$term getNet] getName]]} {
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
        incr dummy_loads
      } else {
        incr clock_buffers
      }
    }
  }
}

# TARGETS
# The SRAM lead is set for the SRAM input hold at FF, about 50 ps there and about 95 ps at SS.
set lead_range [dict get {slow {80 110} fast {50 inf}} $corner]
set mean_limit 10
set port_limit 30

# REPORT
set failures {}
set lines {}
lappend lines "CLOCK REPORT at the $corner corner"
lappend lines "database     [file normalize $database]"
lappend lines "constraints  [file normalize $::env(TCAM_SDC)]"
lappend lines "parasitics   $parasitics"
lappend lines ""
lappend lines "INSERTION DELAY AT REGISTER CLOCK PINS (ps)"
lappend lines [format "%-8s %-13s %6s %8s %8s %8s %8s" clock group sinks min mean max skew]
set means {}
foreach clock {clk axi_clk} {
  foreach group {all free-running gated} {
    if {![dict exists $groups $clock,$group]} {
      error "$clock has no $group register sinks"
    }
    set times [lsort -real [dict get $groups $clock,$group]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$group eq "all"} {
      dict set means $clock $mean
    }
    lappend lines [format "%-8s %-13s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] \
      [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

lappend lines ""
lappend lines "PORT REGISTERS AGAINST THE MEAN ARRIVAL (ps)"
lappend lines [format "%-6s %-8s %9s %8s %8s %6s  %s" group clock registers earliest latest limit result]
foreach {group clock pattern} $port_groups {
  set names {}
  foreach part $pattern {
    lappend names {*}[port_registers $part [dict get $arrivals $clock]]
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error "no $clock register is reached from the ports $pattern"
  }
  set offsets {}
  foreach name $names {
    lappend offsets [expr {[dict get $arrivals $clock $name] - [dict get $means $clock]}]
  }
  set offsets [lsort -real $offsets]
  set outside 0
  foreach offset $offsets {
    if {abs($offset) > $port_limit} {
      incr outside
    }
  }
  set result [expr {$outside ? "FAIL" : "pass"}]
  if {$outside} {
    lappend failures [format "%d of the %d %s port registers are more than %d ps from the %s mean (%+.1f to %+.1f ps)" \
      $outside [llength $offsets] $group $port_limit $clock [lindex $offsets 0] [lindex $offsets end]]
  }
  lappend lines [format "%-6s %-8s %9d %+8.1f %+8.1f %6d  %s" $group $clock [llength $offsets] \
    [lindex $offsets 0] [lindex $offsets end] $port_limit $result]
}

lappend lines ""
lappend lines "MEAN ARRIVALS (ps)"
set gap [expr {[dict get $means axi_clk] - [dict get $means clk]}]
set result [expr {abs($gap) > $mean_limit ? "FAIL" : "pass"}]
if {$result eq "FAIL"} {
  lappend failures [format "axi_clk mean arrival is %+.1f ps from that of clk, beyond %d ps" $gap $mean_limit]
}
lappend lines [format "%-22s %8.1f %8s %6s  %s" "clk" [dict get $means clk] "" "" ""]
lappend lines [format "%-22s %8.1f %8s %6s  %s" "axi_clk" [dict get $means axi_clk] "" "" ""]
lappend lines [format "%-22s %+8.1f %8s %6d  %s" "axi_clk - clk" $gap "" $mean_limit $result]

lappend lines ""
lappend lines "SRAM CLOCK LEAD AHEAD OF THE MEAN clk ARRIVAL (ps)"
lappend lines [format "%-6s %8s %8s %13s  %s" srams least most target result]
lassign $lead_range low high
set result [expr {[lindex $leads 0] < $low || [lindex $leads end] > $high ? "FAIL" : "pass"}]
set target [expr {$high eq "inf" ? "at least $low" : "$low to $high"}]
if {$result eq "FAIL"} {
  lappend failures [format "SRAM clock lead is %.1f to %.1f ps at the %s corner, target %s ps" \
    [lindex $leads 0] [lindex $leads end] $corner $target]
}
lappend lines [format "%-6d %8.1f %8.1f %13s  %s" [llength $leads] [lindex $leads 0] [lindex $leads end] $target $result]

lappend lines ""
lappend lines "CELLS"
lappend lines [format "%-22s %8d" "hold cells" $hold_buffers]
lappend lines [format "%-22s %8d" "clock buffers" $clock_buffers]
lappend lines [format "%-22s %8d" "clock dummy loads" $dummy_loads]

lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "RESULT FAIL"
  foreach failure $failures {
    lappend lines "  $failure"
  }
} else {
  lappend lines "RESULT PASS"
}

set report [expr {[info exists ::env(TCAM_CLOCK_REPORT)] ? $::env(TCAM_CLOCK_REPORT) : "[file rootname $database].clock_$corner.txt"}]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures] > 0} {
  exit 1
}
