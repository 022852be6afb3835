# LIBRARIES
# The abstract session reads the slow corner. Each timing view has a session of its own, since
# with both corners loaded the fast view gets the slow clock-to-output.
set view $::env(TCAM_HANDOFF_VIEW)
if {$view ni {abstract slow fast}} {
  error "TCAM_HANDOFF_VIEW is '$view', not abstract, slow or fast"
}
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
set process [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
define_corners $corner
tcam_read_libraries $corner $process

# DATABASE
set database $::env(TCAM_ODB)
read_db $database
set block [ord::get_db_block]
set output $::env(TCAM_HANDOFF_DIR)

set ports [$block getBTerms]
set supplies [lsearch -all -inline -regexp [lmap port $ports {list [$port getName] [$port getSigType]}] {POWER|GROUND}]
if {[llength $supplies] == 0} {
  error "$database has no supply ports"
}

if {$view eq "abstract"} {
  # ABSTRACT
  set lef_file $output/tcam_stage.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Pins against the ports, supplies on M8 or M9 and signals at or below M7
  set pin ""
  set lef_pins {}
  set channel [open $lef_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
      set pin $name
      dict set lef_pins $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      dict lappend lef_pins $pin $layer
    }
  }
  close $channel
  if {[dict size $lef_pins] != [llength $ports]} {
    error "$lef_file has [dict size $lef_pins] pins, the database [llength $ports] ports"
  }
  dict for {name layers} $lef_pins {
    set high [lsearch -all -inline -regexp $layers {^M[89]$}]
    set supply [expr {[lsearch -index 0 $supplies $name] >= 0}]
    if {[llength $layers] == 0} {
      error "pin $name in $lef_file has no shape"
    } elseif {$supply && [llength $high] == 0} {
      error "supply pin $name in $lef_file is on [lsort -unique $layers], not M8 or M9"
    } elseif {!$supply && [llength $high] > 0} {
      error "signal pin $name in $lef_file is on [lsort -unique $layers], above M7"
    }
  }
  puts "LEF pins: [dict size $lef_pins], [llength $supplies] of them supplies"

  # NETLIST
  # Taps, fill and decaps have no function, so chip timing and equivalence go without them
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output/tcam_stage.v

  # PARASITICS
  # The sign-off parasitics, named by process corner, are taken when they are newer than the
  # database. Otherwise the layout is extracted here with the platform's rules, the only set
  # for ASAP7, so both corners get the same file.
  set parasitics $::env(TCAM_PARASITICS)
  set fresh 1
  set spef_names {slow SS fast FF}
  foreach {spef_corner spef_process} $spef_names {
    set spef $parasitics/$spef_process.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
      set fresh 0
    }
  }
  if {$fresh} {
    foreach {spef_corner spef_process} $spef_names {
      file copy -force $parasitics/$spef_process.spef $output/tcam_stage_$spef_corner.spef
    }
    puts "SPEF: copied from $parasitics"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output/tcam_stage_slow.spef
    if {[catch {exec grep -m1 -c {^\*D_NET} $output/tcam_stage_slow.spef}]} {
      error "extraction of $database found no routed net"
    }
    file copy -force $output/tcam_stage_slow.spef $output/tcam_stage_fast.spef
    puts "SPEF: extracted with $platform/rcx_patterns.rules"
  }
  exit
}

# CONSTRAINTS
read_sdc $::env(TCAM_MODEL_SDC)

# PARASITICS
# The sign-off parasitics name a flat layout with | between levels where a name holds a slash
set spef $output/tcam_stage_$corner.spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Drivers of a net without loads, such as the tree's dummy loads and unread inputs, have no parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  if {$terminal eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$terminal getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "$spef leaves [llength $missing] drivers of loaded nets without parasitics, among them [lrange $missing 0 4]"
}

# TIMING MODEL
set liberty $output/tcam_stage_$corner.lib
write_timing_model -library_name tcam_stage_$corner -cell_name tcam_stage $liberty

set channel [open $liberty]
set model [read $channel]
close $channel
if {![string match "*cell (\"tcam_stage\")*" $model] && ![string match "*cell (tcam_stage)*" $model]} {
  error "$liberty has no cell tcam_stage"
}
foreach kind {setup_rising hold_rising rising_edge} {
  if {![string match "*timing_type : $kind*" $model]} {
    error "$liberty has no $kind arc"
  }
}
