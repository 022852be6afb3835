# LIBERTY MODEL AGAINST THE FLAT LAYOUT
# Times a few port paths at SS twice under the same conditions: once through the hand-off
# Liberty model of tcam_stage, once through the flat layout with its extracted parasitics. Both
# sessions have the clocks at the pins, no uncertainty and no derates (the model is nominal), an
# input slew of 20 ps, the loads of the functional constraints, and scan_en at 0. Input paths
# start at 0 ps after the clock edge at the pin, and output paths end at 0 ps.
#   setup at the pin      = period - setup slack
#   hold at the pin       = - hold slack
#   clock to output, max  = period - setup slack; min = hold slack
# Run once with TCAM_LIBERTY_VIEW=model in sta, which links the wrapper without a technology, and
# once with flat in OpenROAD, which reads the database; each writes one table file.
#   TCAM_LIBERTY_VIEW  model or flat
#   TCAM_HANDOFF_DIR   hand-off folder: tcam_stage_slow.lib, tcam_stage.v, tcam_stage_slow.spef
#   TCAM_ODB           the final database (flat view)
#   FLOW_HOME          ORFS flow folder, for the platform's SS libraries
#   TCAM_TABLE         the table to write
set view $::env(TCAM_LIBERTY_VIEW)
if {$view ni {model flat}} {
  error "TCAM_LIBERTY_VIEW is '$view', not model or flat"
}
set handoff $::env(TCAM_HANDOFF_DIR)
set period {clk 1000.0 axi_clk 2000.0}

# The ports, with the clock that times them
set inputs {hdr_in_data[0] clk hdr_in_data[511] clk hdr_in_valid clk s_axi_wdata[0] axi_clk s_axi_awaddr[5] axi_clk}
set outputs {res_index[0] clk res_hit clk hdr_out_data[0] clk s_axi_rdata[0] axi_clk}

source [file join [file dirname [file normalize [info script]]] libraries.tcl]
tcam_read_libraries "" SS

if {$view eq "model"} {
  # A wrapper with the block's ports around one instance of the model
  read_liberty $handoff/tcam_stage_slow.lib
  set channel [open $handoff/tcam_stage.v]
  set netlist [read $channel]
  close $channel
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $netlist] {
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  if {[llength $connections] == 0} {
    error "no port declarations read from $handoff/tcam_stage.v"
  }
  set wrapper [file join [file dirname $::env(TCAM_TABLE)] tcam_stage_wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module tcam_stage_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  tcam_stage u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design tcam_stage_wrapper
} else {
  read_db $::env(TCAM_ODB)
  set spef $handoff/tcam_stage_slow.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 20 [all_inputs]
set_load 4 [get_ports -filter "direction == output" {hdr_out_* s_axi_* scan_out*}]
set_load 10 [get_ports res_*]
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

proc slack {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $kind path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set table [open $::env(TCAM_TABLE) w]
foreach {port clock} $inputs {
  set setup [expr {[dict get $period $clock] - [slack max -from [get_ports $port]]}]
  set hold [expr {-[slack min -from [get_ports $port]]}]
  puts $table [format "%s\t%s\tsetup\t%.1f" $port $clock $setup]
  puts $table [format "%s\t%s\thold\t%.1f" $port $clock $hold]
}
foreach {port clock} $outputs {
  set late [expr {[dict get $period $clock] - [slack max -to [get_ports $port]]}]
  set early [slack min -to [get_ports $port]]
  puts $table [format "%s\t%s\tclock_to_output_max\t%.1f" $port $clock $late]
  puts $table [format "%s\t%s\tclock_to_output_min\t%.1f" $port $clock $early]
}
close $table
puts "$view view: [llength $inputs] inputs and [llength $outputs] outputs timed into $::env(TCAM_TABLE)"
