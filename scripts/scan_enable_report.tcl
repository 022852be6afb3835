# LIBRARIES
# One corner a session, as in the clock report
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

# CLOCK TREE
# Before clock tree synthesis each clock port drives its registers and gates directly, and the
# clocks stay ideal. After it the port drives only the root of its tree.
set trees 0
foreach clock {clk axi_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "the $clock port is missing or unconnected"
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 0} {
    error "the $clock port drives nothing"
  }
  set buffered 1
  foreach term $loads {
    set cell [lindex [get_lib_cells -quiet */[[[$term getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set buffered 0
    }
  }
  incr trees $buffered
}
if {$trees == 1} {
  error "one of clk and axi_clk has a clock tree and the other has none"
}
set tree_built [expr {$trees == 2}]

# CONSTRAINTS
# With a tree, the clocks are propagated and the port delays taken from the mean arrival, as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built $tree_built
read_sdc $::env(TCAM_SDC)
foreach clock {clk axi_clk} {
  set found [get_clocks -quiet $clock]
  if {[llength $found] != 1} {
    error "$::env(TCAM_SDC) has no clock $clock"
  }
  if {$tree_built && ![[lindex $found 0] is_propagated]} {
    error "$clock is not propagated, although the database has its tree"
  }
}
set clocks [expr {$tree_built ? "propagated through the clock tree" : "ideal, since the database has no clock tree yet"}]

# PARASITICS
source $platform/setRC.tcl
set spef_variable TCAM_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  set spef $::env($spef_variable)
  if {![file readable $spef]} {
    error "$spef_variable names $spef, which does not exist or can't be read"
  }
  read_spef -corner $corner $spef
  set parasitics "SPEF [file normalize $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# SCAN ENABLE PINS
# The mode's case analysis is lifted so that the paths from the port are timed
unset_case_analysis [get_ports scan_en]

# The port's fan-out must end at exactly the SE pins of the scan flops and clock gates
set kinds {SDF* {scan flop} ICG* {clock gate}}
set cone [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all]
set pins {}
set pin_kind {}
set reached {}
set unexpected {}
foreach pin $cone {
  set name [get_full_name $pin]
  set term [sta::sta_to_db_pin $pin]
  set kind ""
  if {$term ne "NULL" && [[$term getMTerm] getName] eq "SE"} {
    set master [[[$term getInst] getMaster] getName]
    foreach {pattern label} $kinds {
      if {[string match $pattern $master]} {
        set kind $label
        break
      }
    }
  }
  if {$kind eq ""} {
    lappend unexpected $name
    continue
  }
  lappend pins $pin
  dict set pin_kind $name $kind
  dict set reached [$term getId] 1
}
if {[llength $unexpected] > 0} {
  error "scan_en reaches [llength $unexpected] pins that are not the SE pin of a scan flop or clock gate, such as [join [lrange $unexpected 0 4] {, }]"
}
if {[llength $pins] == 0} {
  error "scan_en reaches no SE pin of a scan flop or clock gate"
}

set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern label} $kinds {
    if {[string match $pattern $master]} {
      set term [$inst findITerm SE]
      if {$term eq "NULL" || ![dict exists $reached [$term getId]]} {
        lappend left_out "[string map {\\ {}} [$inst getName]]/SE"
      }
      break
    }
  }
}
if {[llength $left_out] > 0} {
  error "[llength $left_out] SE pins of scan flops and clock gates are not driven from scan_en, such as [join [lrange $left_out 0 4] {, }]"
}
foreach label {{scan flop} {clock gate}} {
  if {[dict size [dict filter $pin_kind value $label]] == 0} {
    error "scan_en reaches no $label"
  }
}

# PARASITIC ANNOTATION
# Every driver on the way from the port must carry the SPEF's parasitics
if {[string match SPEF* $parasitics]} {
  set drivers {}
  foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
    if {[get_property $pin direction] eq "output" || [get_full_name $pin] eq "scan_en"} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[dict exists $drivers $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] drivers between scan_en and its pins have no parasitics in the SPEF, such as [join [lrange $bare 0 4] {, }]"
  }
}

# LAUNCH AT THE PORT
# scan_en changes at the port on a rising edge of either clock, with no delay after it. The SDC's delay
# on clk is replaced in place, since OpenSTA can't remove one with a reference pin, and axi_clk is added.
set_input_delay -clock clk 0 [get_ports scan_en]
set_input_delay -clock axi_clk -add_delay 0 [get_ports scan_en]

# PATHS
# For each clock edge that launches and each check, the worst path of each transition at every pin.
# Before the next capture edge scan_en must change by capture - required + delay, and after the
# previous one it must hold for required - capture - delay. The capture edge is the first edge of
# the capture clock after the launch for setup, and the last one at or before it for hold.
set worst {}
set capture_of {}
foreach reference {clk axi_clk} {
  foreach check {max min} {
    set seen {}
    foreach to {-rise_to -fall_to} {
      set ends [find_timing_paths -from [get_clocks $reference] $to $pins -path_delay $check \
        -group_path_count [llength $pins] -endpoint_path_count 1]
      foreach end $ends {
        set path [$end path]
        set start [$path start_path]
        if {[get_full_name [$start pin]] ne "scan_en"} {
          error "a path to [get_full_name [$end pin]] starts at [get_full_name [$start pin]], not at scan_en"
        }
        set start_time [sta::time_sta_ui [$start arrival]]
        if {abs($start_time) > 0.001} {
          error "scan_en is launched [format %.1f $start_time] ps after the $reference edge, not at it"
        }
        set name [get_full_name [$end pin]]
        set arrival [sta::time_sta_ui [$path arrival]]
        set delay [expr {$arrival - $start_time}]
        set launch [expr {[sta::time_sta_ui [$end data_arrival_time]] - $arrival}]
        set required [sta::time_sta_ui [$end data_required_time]]
        set slack [sta::time_sta_ui [$end slack]]

        set clock [$end target_clk]
        set edge [$end target_clk_edge]
        set period [sta::time_sta_ui [$clock period]]
        set edge_time [sta::time_sta_ui [$edge time]]
        set cycles [expr {floor(($launch - $edge_time) / $period + 1e-6)}]
        if {$check eq "max"} {
          set capture [expr {$edge_time + ($cycles + 1) * $period}]
          set need [expr {$capture - $required + $delay}]
        } else {
          set capture [expr {$edge_time + $cycles * $period}]
          set need [expr {$required - $capture - $delay}]
        }
        set group "[get_name $clock] [$edge transition]"
        dict set capture_of $name $group
        dict set seen $name 1

        set key [list $group $reference $check]
        if {![dict exists $worst $key] || $need > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $need $slack [expr {$capture - $launch}] $name]
        }
        set arrival_key [list arrival $check]
        set sign [dict get {max 1 min -1} $check]
        if {![dict exists $worst $arrival_key] || $sign * $delay > $sign * [lindex [dict get $worst $arrival_key] 0]} {
          dict set worst $arrival_key [list $delay $name]
        }
      }
    }
    if {[dict size $seen] != [llength $pins]} {
      set untimed {}
      foreach pin $pins {
        if {![dict exists $seen [get_full_name $pin]]} {
          lappend untimed [get_full_name $pin]
        }
      }
      error "[llength $untimed] of the [llength $pins] scan_en pins have no [dict get {max setup min hold} $check] path from the $reference edge, such as [join [lrange $untimed 0 4] {, }]"
    }
  }
}

# REPORT
set lines {}
lappend lines "SCAN ENABLE TIMING at the $corner corner"
lappend lines "database     [file normalize $database]"
lappend lines "constraints  [file normalize $::env(TCAM_SDC)], case analysis on scan_en lifted"
lappend lines "parasitics   $parasitics"
lappend lines "clocks       $clocks"
lappend lines "launch       scan_en changes at the port on the edge named below, through the SDC's driving cell"
lappend lines ""
lappend lines "PINS DRIVEN FROM scan_en"
lappend lines [format "%-10s %10s %11s %7s" capture "scan flops" "clock gates" total]
set groups [lsort -unique [dict values $capture_of]]
foreach group $groups {
  set names [dict keys [dict filter $capture_of value $group]]
  set flops 0
  foreach name $names {
    if {[dict get $pin_kind $name] eq "scan flop"} {
      incr flops
    }
  }
  lappend lines [format "%-10s %10d %11d %7d" $group $flops [expr {[llength $names] - $flops}] [llength $names]]
}
lappend lines [format "%-10s %10d %11d %7d" all [dict size [dict filter $pin_kind value "scan flop"]] \
  [dict size [dict filter $pin_kind value "clock gate"]] [llength $pins]]

lappend lines ""
lappend lines "ARRIVAL FROM THE PORT (ps)"
foreach {label check} {latest max earliest min} {
  lassign [dict get $worst [list arrival $check]] delay name
  lappend lines [format "%-9s %7.1f  %s (%s, %s)" $label $delay $name [dict get $pin_kind $name] [dict get $capture_of $name]]
}

lappend lines ""
lappend lines "CHANGE OF scan_en AGAINST THE CLOCK PORTS (ps)"
lappend lines "Setup: least time from the change to the next capture edge. Hold: least time from the edge to the change."
lappend lines [format "%-10s %-8s %7s %8s %8s %8s %8s" capture "edge of" spacing "setup" "before" "hold" "after"]
lappend lines [format "%-10s %-8s %7s %8s %8s %8s %8s" "" "" "" slack edge slack edge]
foreach group $groups {
  set clock [lindex $group 0]
  foreach reference [list $clock {*}[lsearch -all -inline -not {clk axi_clk} $clock]] {
    lassign [dict get $worst [list $group $reference max]] setup setup_slack spacing
    lassign [dict get $worst [list $group $reference min]] hold hold_slack
    lappend lines [format "%-10s %-8s %7.0f %8.1f %8.1f %8.1f %8.1f" $group $reference $spacing $setup_slack $setup $hold_slack $hold]
  }
}

lappend lines ""
lappend lines "WORST PINS AGAINST THEIR OWN CLOCK"
foreach group $groups {
  foreach {check label} {max setup min hold} {
    set name [lindex [dict get $worst [list $group [lindex $group 0] $check]] 3]
    lappend lines [format "%-10s %-6s %s (%s)" $group $label $name [dict get $pin_kind $name]]
  }
}
set summary [join $lines \n]

# WORST PATHS
# Against the capture clock's own edge, as the tester times the change
set paths {}
foreach group $groups {
  set clock [lindex $group 0]
  set clock_pins {}
  foreach pin $pins {
    if {[dict get $capture_of [get_full_name $pin]] eq $group} {
      lappend clock_pins $pin
    }
  }
  foreach {check label} {max setup min hold} {
    sta::redirect_string_begin
    report_checks -from [get_clocks $clock] -to $clock_pins -path_delay $check -format full_clock_expanded -fields {fanout} -digits 1
    lappend paths "WORST [string toupper $label] PATH TO THE $group PINS" [sta::redirect_string_end]
  }
}

set report $::env(TCAM_SCAN_ENABLE_REPORT)
set file [open $report w]
puts $file $summary
puts $file ""
puts $file [join $paths \n]
close $file
puts $summary
puts ""
puts "Report with the worst paths: [file normalize $report]"
