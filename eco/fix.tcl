# FUNCTIONAL ECO: LAST FIXES ON THE REPAIRED ROUTE
# Mends what sign-off found on the repair stage's routed database, with new cells and new
# connections only, routes the changed nets, and fills. Reads 5_2_eco_repair.odb with its
# extracted parasitics and writes 5_route.odb for the finishing steps.
# On the repair stage's layout at 1b54974, sign-off's electrical check failed on two items:
#   port_buffers  s_axi_awvalid and s_axi_wvalid meet a new NAND2 with no buffer between. The
#                 port buffer of each is an HB4xp67, and the patch's eco_port_net takes only a
#                 BUF cell for a port buffer, so it joined the new gate to the port's own net.
#   slew at SS    7 pins over 320 ps by up to 10.9 ps, on nets of start drivers that the repair
#                 stage's route took again in crowded bins.
set flow_dir $::env(TCAM_FLOW_DIR)
source [file join [file dirname [file normalize [info script]]] functional.tcl]
source [file join [file dirname [file normalize [info script]]] routing.tcl]
set eco_database 5_2_eco_repair.odb
source $flow_dir/eco_timing.tcl
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_2_eco_repair.spef
timing_summary "ECO fix, extracted"
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_check_types -max_slew -violators -digits 1
set timing_before {}
foreach corner {slow fast} {
  dict set timing_before $corner [list [worst_setup $corner] [llength [hold_ends $corner 0]]]
}

set repaired [eco_block $::env(RESULTS_DIR)/5_2_eco_repair.odb]
set start [eco_block $::env(RESULTS_DIR)/$::env(TCAM_ECO_START)]
set before [eco_inst_names $block]

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PORT BUFFERS
# A new cell other than a buffer on an input port's net moves to the output of the port's
# buffer, the start cell that the port drives. A new buffer there, such as a hold cell of the
# repair stage at hdr_in_data[0], stays. Returns the number of pins moved.
proc eco_fix_port_loads {block start} {
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffer ""
    set new_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$start findInst [$inst getName]] eq "NULL"} {
        if {![eco_is_buffer $inst]} {
          lappend new_loads $iterm
        }
      } elseif {[eco_is_buffer $inst]} {
        set buffer $inst
      }
    }
    if {[llength $new_loads] == 0} {
      continue
    }
    if {$buffer eq ""} {
      error "ECO fix: port [$port getName] drives new cells and no buffer of the start layout"
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $new_loads {
      puts "ECO fix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from port [$port getName]\
        to [$output getName], the output of [$buffer getName] ([[$buffer getMaster] getName])"
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
  }
  return $moved
}
puts "ECO fix: [eco_fix_port_loads $block $start] pins moved behind port buffers"
timing_summary "ECO fix, after the port loads"

# SLEW
# Each net that misses, or comes within 10 ps of, the Liberty limit of 320 ps gets a buffer
# beside its driver. The drivers of the 7 pins that sign-off named are start cells, which keep
# their size; a new driver within the margin gets a buffer too, which leaves its placed
# neighbours as they are. The margin stands for the change of the wire at the buffer, which only
# the next extraction measures. The limit is given in the session's time unit.
set_max_transition [sta::time_sta_ui 310e-12] [current_design]
proc eco_fix_slew {block start} {
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO fix: no pin $name of the slew report"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach name [dict keys $nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ECO fix: net $name of the slew report has [llength $driver] drivers"
    }
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] != 1} {
      error "ECO fix: net $name of the slew report is driven by a port"
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_counters_fix -net_name eco_counters_fix_net
    puts "ECO fix: a buffer on $name, beside its driver [$inst getName] ([expr {[$start findInst [$inst getName]] eq "NULL" ? "new" : "start"}] cell)"
    incr buffered
  }
  return $buffered
}
puts "ECO fix: [eco_fix_slew $block $start] nets buffered for slew"
set_max_transition [sta::time_sta_ui 320e-12] [current_design]
global_route -end_incremental
timing_summary "ECO fix, after the slew buffers"
report_check_types -max_slew -max_capacitance -violators -digits 1

# The fixes must not worsen timing: a new setup miss, or more hold misses than the extraction
# had, stops the stage. The extraction's own misses are left to sign-off, whose timing differs:
# at 1b54974 these sessions put one hold path at FF at -2.5 ps, and sign-off's worst hold at FF
# was +6.8 ps.
foreach corner {slow fast} {
  lassign [dict get $timing_before $corner] setup_before hold_before
  set setup [worst_setup $corner]
  set hold [llength [hold_ends $corner 0]]
  if {($setup < 0 && $setup < $setup_before) || $hold > $hold_before} {
    error "ECO fix: the fixes worsened timing at $corner: setup $setup_before to $setup ps, hold misses $hold_before to $hold"
  }
}

set new [eco_added_insts $block $before]
set resized [eco_resized $block $start]
if {[llength $resized] > 0} {
  error "ECO fix: cells of the signed-off layout were resized: $resized"
}
puts "ECO fix: [llength $new] cells added"

# ROUTE
if {[llength $new] > 0} {
  eco_legalise $block $new {20 20}
}
set stripped [eco_strip_changed_nets $block $repaired]
puts "ECO fix: $stripped changed nets to route again"
if {$stripped > 0} {
  eco_route $block 5_3_eco_fix
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_fix_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
