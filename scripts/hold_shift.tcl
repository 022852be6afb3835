# STEP AND INPUTS
# A session holds one database, so the estimate and the extracted route are timed in sessions of
# their own, each writing a table to the reports folder. The extracted step, or a compare step
# that loads nothing, then reads both tables.
set step $::env(HOLD_SHIFT_STEP)
set inputs {
  estimate {5_1_grt.odb}
  extracted {5_route_routed.odb 5_4_eco_before.spef}
  compare {}
}
if {![dict exists $inputs $step]} {
  error "hold_shift: HOLD_SHIFT_STEP is '$step', not estimate, extracted or compare"
}
foreach name [dict get $inputs $step] {
  if {![file exists $::env(RESULTS_DIR)/$name]} {
    error "hold_shift: $::env(RESULTS_DIR)/$name is missing"
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]
proc table_file {step} {
  return [file join $::env(REPORTS_DIR) hold_shift_$step.txt]
}

# Worst hold slack of every endpoint at one corner
proc endpoint_slacks {corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

if {$step ne "compare"} {
  # LOAD
  # As the ECO sessions load a database: the project's SDC is read before the parasitics, so
  # the input delays refer to the same register in both sessions.
  set eco_database [lindex [dict get $inputs $step] 0]
  source [file join $project flow eco_timing.tcl]
  source [file join $project flow port_registers.tcl]
  source [file join $project flow clock_fixes.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {$step eq "estimate"} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
  timing_summary $step
  set table [open [table_file $step] w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $table [list reference $key]
  }

  # HOLD ENDPOINTS
  set slow [endpoint_slacks slow]
  set fast [endpoint_slacks fast]
  if {[dict size $fast] == 0 || [dict size $slow] == 0} {
    error "hold_shift: no hold endpoint found on the $step parasitics"
  }
  foreach pin [lsort -unique [concat [dict keys $slow] [dict keys $fast]]] {
    set slack_slow [expr {[dict exists $slow $pin] ? [dict get $slow $pin] : "none"}]
    set slack_fast [expr {[dict exists $fast $pin] ? [dict get $fast $pin] : "none"}]
    puts $table [list endpoint $pin $slack_slow $slack_fast]
  }
  puts "hold_shift: [dict size $slow] hold endpoints at slow, [dict size $fast] at fast"

  # SRAM CLOCK LEAD
  # The tap is the driver of the net above the branch's last sram_clock_* cell
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set sram_count 0
  foreach sram [srams] {
    set pin [$sram findITerm clk]
    set cells [branch_cells $sram]
    if {[llength $cells] == 0} {
      error "hold_shift: [$sram getName] has no clock branch"
    }
    set driver [[[[lindex $cells end] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "hold_shift: the clock branch of [$sram getName] has no tap"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found tap_x tap_y
    set length [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
    set leads {}
    foreach corner {slow fast} {
      lappend leads [expr {[dict get $means $corner] - [arrival [get_pins [$sram getName]/clk] $corner clk]}]
    }
    puts $table [list sram [$sram getName] {*}$leads $length [llength $cells] [[$driver getInst] getName]]
    incr sram_count
  }
  if {$sram_count == 0} {
    error "hold_shift: no SRAM found"
  }

  # PORT REGISTERS
  dict for {group entry} [port_register_groups] {
    lassign $entry clock names
    if {[llength $names] == 0} {
      error "hold_shift: no port register found for $group"
    }
    set offsets {}
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      foreach name $names {
        dict lappend offsets $name [expr {[arrival [get_pins $name/CLK] $corner $clock] - $mean}]
      }
    }
    dict for {name values} $offsets {
      puts $table [list port $group $name {*}$values]
    }
  }
  close $table
  puts "hold_shift: wrote [table_file $step]"
}

if {$step eq "estimate"} {
  exit
}

# READ THE TABLES
foreach source {estimate extracted} {
  if {![file exists [table_file $source]]} {
    error "hold_shift: [table_file $source] is missing; run the $source step first"
  }
  set references($source) {}
  set file [open [table_file $source]]
  while {[gets $file line] >= 0} {
    set record [lassign $line kind]
    switch $kind {
      reference {
        lappend references($source) {*}$record
      }
      endpoint {
        lassign $record pin slack_slow slack_fast
        set endpoints($source,$pin) [list $slack_slow $slack_fast]
      }
      sram {
        set branch($source,[lindex $record 0]) [lrange $record 1 end]
      }
      port {
        lassign $record group name offset_slow offset_fast
        set port_offset($source,$group,$name) [list $offset_slow $offset_fast]
      }
    }
  }
  close $file
}
if {$references(estimate) ne $references(extracted)} {
  error "hold_shift: the input delays refer to different registers: $references(estimate) and $references(extracted)"
}
puts "Input delay references: $references(extracted)"

# Count, mean, deviation, the lower tail of the shifts and the highest
proc shift_row {label shifts} {
  set count [llength $shifts]
  if {$count == 0} {
    puts [format "%-30s %6d" $label 0]
    return
  }
  set sorted [lsort -real $shifts]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$sorted] / $count}]
  set squares 0.0
  foreach value $sorted {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  set deviation [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
  set tail {}
  foreach share {0.5 0.1 0.01 0.001} {
    lappend tail [lindex $sorted [expr {max(0, int(ceil($share * $count)) - 1)}]]
  }
  puts [format "%-30s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f" \
    $label $count $mean $deviation {*}$tail [lindex $sorted 0] [lindex $sorted end]]
}
proc shift_header {title} {
  puts ""
  puts $title
  puts [format "%-30s %6s %7s %7s %7s %7s %7s %7s %7s %7s" "" count mean "std dev" p50 p90 p99 p99.9 worst best]
}

# HOLD SHIFT
# A shift is the extracted slack less the estimate. The percentiles are taken on the side of
# lost slack: p90 is the shift that 90% of the endpoints keep or exceed.
set window 60.0
set corners {slow 0 fast 1}
set missing 0
foreach key [array names endpoints estimate,*] {
  set pin [string range $key [string length estimate,] end]
  if {![info exists endpoints(extracted,$pin)]} {
    incr missing
    continue
  }
  foreach {corner index} $corners {
    set estimate [lindex $endpoints($key) $index]
    set extracted [lindex $endpoints(extracted,$pin) $index]
    if {$estimate eq "none" || $extracted eq "none"} {
      continue
    }
    set shift [expr {$extracted - $estimate}]
    lappend all($corner) $shift
    if {$estimate < $window} {
      lappend near($corner) $pin
      lappend shifts($corner) $shift
    }
  }
}
foreach corner {slow fast} {
  if {![info exists near($corner)]} {
    error "hold_shift: no endpoint with both slacks and a global route slack under $window ps at $corner"
  }
}
set slow_of_fast {}
foreach pin $near(fast) {
  lassign $endpoints(estimate,$pin) estimate
  lassign $endpoints(extracted,$pin) extracted
  if {$estimate ne "none" && $extracted ne "none"} {
    lappend slow_of_fast [expr {$extracted - $estimate}]
  }
}
shift_header "Hold slack shift, extracted less global route estimate (ps)"
shift_row "FF, GR slack at FF < 60" $shifts(fast)
shift_row "SS, GR slack at SS < 60" $shifts(slow)
shift_row "SS, GR slack at FF < 60" $slow_of_fast
shift_row "FF, every endpoint" $all(fast)
shift_row "SS, every endpoint" $all(slow)
puts "Endpoints of the estimate without an extracted slack: $missing"

# Extracted slack at FF against the margins
set below_zero 0
set below_ten 0
set all_below_zero 0
set all_below_ten 0
foreach key [array names endpoints extracted,*] {
  set slack [lindex $endpoints($key) 1]
  if {$slack eq "none"} {
    continue
  }
  incr all_below_zero [expr {$slack < 0}]
  incr all_below_ten [expr {$slack < 10}]
}
foreach pin $near(fast) {
  set slack [lindex $endpoints(extracted,$pin) 1]
  incr below_zero [expr {$slack < 0}]
  incr below_ten [expr {$slack < 10}]
}
puts ""
puts [format "Extracted slack at FF, GR slack at FF < 60 (%d endpoints): %d below 0 ps, %d below 10 ps" \
  [llength $near(fast)] $below_zero $below_ten]
puts [format "Extracted slack at FF, every endpoint: %d below 0 ps, %d below 10 ps" $all_below_zero $all_below_ten]

# Extracted slack at FF by the estimate's slack
puts ""
puts [format "%-22s %6s %9s %9s %9s %9s" "GR slack at FF (ps)" count "min est" "min ext" "ext < 0" "ext < 10"]
foreach {low high} {-1000 0 0 10 10 15 15 20 20 30 30 45 45 60} {
  set count 0
  set lowest_estimate 1e9
  set lowest_extracted 1e9
  set under_zero 0
  set under_ten 0
  foreach pin $near(fast) {
    set estimate [lindex $endpoints(estimate,$pin) 1]
    if {$estimate < $low || $estimate >= $high} {
      continue
    }
    set extracted [lindex $endpoints(extracted,$pin) 1]
    incr count
    set lowest_estimate [expr {min($lowest_estimate, $estimate)}]
    set lowest_extracted [expr {min($lowest_extracted, $extracted)}]
    incr under_zero [expr {$extracted < 0}]
    incr under_ten [expr {$extracted < 10}]
  }
  if {$count > 0} {
    puts [format "%-22s %6d %9.1f %9.1f %9d %9d" "\[$low, $high)" $count $lowest_estimate $lowest_extracted $under_zero $under_ten]
  }
}

# SRAM CLOCK LEAD
puts ""
puts "SRAM clock lead, mean clk arrival less the SRAM clk arrival (ps)"
puts [format "%-52s %8s %5s %-16s %8s %8s %7s %8s %8s %7s" sram "tap (um)" cells tap "SS est" "SS ext" shift "FF est" "FF ext" shift]
set lead_shifts {slow {} fast {}}
foreach key [lsort -dictionary [array names branch estimate,*]] {
  set name [string range $key [string length estimate,] end]
  if {![info exists branch(extracted,$name)]} {
    error "hold_shift: $name has no extracted lead"
  }
  lassign $branch($key) slow_estimate fast_estimate length cells tap
  lassign $branch(extracted,$name) slow_extracted fast_extracted
  dict lappend lead_shifts slow [expr {$slow_extracted - $slow_estimate}]
  dict lappend lead_shifts fast [expr {$fast_extracted - $fast_estimate}]
  puts [format "%-52s %8.1f %5d %-16s %8.1f %8.1f %+7.1f %8.1f %8.1f %+7.1f" [string map {\\ ""} $name] $length $cells $tap \
    $slow_estimate $slow_extracted [expr {$slow_extracted - $slow_estimate}] \
    $fast_estimate $fast_extracted [expr {$fast_extracted - $fast_estimate}]]
}
shift_header "SRAM clock lead shift, extracted less estimate (ps)"
shift_row "SS" [dict get $lead_shifts slow]
shift_row "FF" [dict get $lead_shifts fast]

# PORT REGISTERS
puts ""
puts "Port register offsets from the mean clock arrival (ps)"
puts [format "%-5s %-6s %6s %17s %17s" group corner count "estimate" "extracted"]
foreach group {P1 P7 AXI} {
  foreach {corner index} $corners {
    set estimate_offsets {}
    set extracted_offsets {}
    set group_shifts($group,$corner) {}
    foreach key [array names port_offset estimate,$group,*] {
      set name [string range $key [string length estimate,$group,] end]
      if {![info exists port_offset(extracted,$group,$name)]} {
        error "hold_shift: port register $name of $group has no extracted offset"
      }
      set estimate [lindex $port_offset($key) $index]
      set extracted [lindex $port_offset(extracted,$group,$name) $index]
      lappend estimate_offsets $estimate
      lappend extracted_offsets $extracted
      lappend group_shifts($group,$corner) [expr {$extracted - $estimate}]
    }
    set estimate [lsort -real $estimate_offsets]
    set extracted [lsort -real $extracted_offsets]
    puts [format "%-5s %-6s %6d %+7.1f to %+6.1f %+7.1f to %+6.1f" $group $corner [llength $estimate] \
      [lindex $estimate 0] [lindex $estimate end] [lindex $extracted 0] [lindex $extracted end]]
  }
}
shift_header "Port register offset shift, extracted less estimate (ps)"
foreach group {P1 P7 AXI} {
  foreach corner {slow fast} {
    shift_row "$group $corner" $group_shifts($group,$corner)
  }
}
