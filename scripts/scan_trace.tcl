set libraries $::env(LIBERTY_DIR)
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] 0]
  }
}
read_liberty $libraries/fakeram7_64x256.lib
read_verilog $::env(NETLIST)
link_design tcam_stage

set errors 0
proc problem {message} {
  puts "trace: $message"
  incr ::errors
}

# NETLIST WALK
proc drivers {net} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      lappend drivers $pin
    }
  }
  return $drivers
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Returns buffer, inverter or the cell name
proc kind {cell} {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    return inverter
  }
  return [get_property $cell ref_name]
}

proc single_input {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
}

# CLOCK OF EACH FLOP
# A clock net leads back through buffers, inverters and clock gates to a clock port.
# Results are kept per net, since most flops share their last branch.
set clock_ports {}
foreach name {clk axi_clk} {
  dict set clock_ports [get_full_name [get_nets $name]] $name
}
set clock_roots {}

proc clock_root {net} {
  set path {}
  set inversions 0
  set root ""
  while {$root eq ""} {
    set name [get_full_name $net]
    if {[dict exists $::clock_roots $name]} {
      lassign [dict get $::clock_roots $name] root parity
      set inversions [expr {$inversions + $parity}]
      break
    }
    lappend path [list $name $inversions]
    if {[dict exists $::clock_ports $name]} {
      set root [dict get $::clock_ports $name]
      break
    }
    set pins [drivers $net]
    if {[llength $pins] != 1} {
      set root "none"
      break
    }
    set cell [get_cells -of_objects [lindex $pins 0]]
    set type [kind $cell]
    if {$type eq "buffer" || $type eq "inverter"} {
      set net [get_nets -of_objects [single_input $cell]]
      if {$type eq "inverter"} {
        incr inversions
      }
    } elseif {[string match ICG* $type]} {
      set net [get_nets -of_objects [cell_pin $cell CLK]]
    } else {
      set root "none"
      break
    }
  }
  foreach step $path {
    lassign $step name before
    dict set ::clock_roots $name [list $root [expr {($inversions - $before) % 2}]]
  }
  return [list $root [expr {$inversions % 2}]]
}

set flop_clock {}
set flop_count {clk 0 axi_clk 0}
foreach cell [get_cells *] {
  if {![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  lassign [clock_root [get_nets -of_objects [cell_pin $cell CLK]]] root parity
  if {$root eq "none"} {
    problem "flop $name has no clock from a clock port"
    continue
  }
  if {$parity != 0} {
    problem "flop $name takes the falling edge of $root"
  }
  dict set flop_clock $name $root
  dict incr flop_count $root
}
puts "trace: [dict get $flop_count clk] scan flops on clk, [dict get $flop_count axi_clk] on axi_clk"

# CHAINS
# Each chain is followed back from its scan output, through buffers, inverters and
# scan flops from QN to SI, until it reaches its own scan input.
set chain_count 16
set host_chain 15
set scan_inputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [get_nets -quiet "scan_in\[$index\]"]
  if {$net eq ""} {
    problem "scan_in\[$index\] has no net"
    continue
  }
  dict set scan_inputs [get_full_name $net] $index
}

set chain_of {}
set report [open $::env(CHAINS_FILE) w]
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index == $host_chain ? "axi_clk" : "clk"}]
  set net [get_nets -quiet "scan_out\[$index\]"]
  set flops 0
  set buffers 0
  set inverters 0
  set broken [expr {$net eq "" ? "has no net at scan_out\[$index\]" : ""}]
  while {$broken eq ""} {
    set name [get_full_name $net]
    if {[dict exists $scan_inputs $name]} {
      set start [dict get $scan_inputs $name]
      if {$start != $index} {
        set broken "starts at scan_in\[$start\]"
      }
      break
    }
    set pins [drivers $net]
    if {[llength $pins] != 1} {
      set broken "net $name has [llength $pins] drivers"
      break
    }
    set pin [lindex $pins 0]
    set cell [get_cells -of_objects $pin]
    set type [kind $cell]
    if {[string match SDFH* $type] && [get_property $pin lib_pin_name] eq "QN"} {
      set flop [get_full_name $cell]
      if {[dict exists $chain_of $flop]} {
        set broken "meets chain [dict get $chain_of $flop] at $flop"
        break
      }
      dict set chain_of $flop $index
      incr flops
      if {[dict exists $flop_clock $flop] && [dict get $flop_clock $flop] ne $clock} {
        problem "chain $index holds $flop on [dict get $flop_clock $flop]"
      }
      set net [get_nets -of_objects [cell_pin $cell SI]]
    } elseif {$type eq "buffer" || $type eq "inverter"} {
      set net [get_nets -of_objects [single_input $cell]]
      if {$type eq "inverter"} {
        incr inverters
      } else {
        incr buffers
      }
    } else {
      set broken "passes through $type pin [get_full_name $pin]"
    }
    if {$net eq ""} {
      set broken "ends on an open scan input after $flops flops"
    }
  }

  if {$broken ne ""} {
    problem "chain $index $broken"
    puts $report "$index 0 0"
    continue
  }
  set inverted [expr {($flops + $inverters) % 2}]
  puts $report "$index $flops $inverted"
  puts [format "trace: chain %2d on %-7s %4d flops %3d buffers %2d inverters %s" $index $clock $flops $buffers $inverters \
    [expr {$inverted ? "inverting" : "non-inverting"}]]
}
close $report

# FLOP COUNT
set chained {clk 0 axi_clk 0}
dict for {flop index} $chain_of {
  if {[dict exists $flop_clock $flop]} {
    dict incr chained [dict get $flop_clock $flop]
  }
}
set missing 0
dict for {flop clock} $flop_clock {
  if {![dict exists $chain_of $flop]} {
    if {[incr missing] <= 5} {
      problem "flop $flop is on no chain"
    }
  }
}
if {$missing > 5} {
  problem "$missing flops in all are on no chain"
}
foreach clock {clk axi_clk} {
  if {[dict get $chained $clock] != [dict get $flop_count $clock]} {
    problem "chains hold [dict get $chained $clock] of the [dict get $flop_count $clock] scan flops on $clock"
  }
}

if {$errors > 0} {
  puts "trace FAIL: $errors problems"
} else {
  puts "trace PASS: [dict size $chain_of] scan flops on $chain_count chains"
}
