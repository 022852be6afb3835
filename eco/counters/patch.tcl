# COUNTERS ECO: LOGIC PATCH
# Reads the signed-off final database, removes its fill, and adds the registers and cones of the
# counter synthesis that the layout lacks. Writes 1_patch.odb and the lists of added and removed
# cells into the ECO's results folder, beside the list of registers from eco/compare.py.
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. functional.tcl]
set eco_database $::env(TCAM_ECO_START)
source $::env(TCAM_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]

# REGISTERS
# eco/compare.py listed the registers that are new or whose next state changed. Its names are
# the netlist's, and the database escapes their brackets.
set added {}
set changed {}
set list [open $::env(RESULTS_DIR)/eco_registers.txt]
while {[gets $list line] >= 0} {
  lassign $line kind name
  if {$kind eq "new"} {
    lappend added [eco_db_name $name]
  } else {
    lappend changed [eco_db_name $name]
  }
}
close $list
puts "ECO: [llength $added] new registers, [llength $changed] changed"
set new_block [eco_block $::env(TCAM_ECO_NEW_SYNTH)]
foreach name [concat $added $changed] {
  if {[$new_block findInst $name] eq "NULL"} {
    error "ECO: the new synthesis has no register $name"
  }
}

remove_fillers

# NEW REGISTERS
set prefix eco_counters
set new_registers {}
foreach name $added {
  lappend new_registers [eco_add_register $block [$new_block findInst $name]]
}
foreach name $added {
  set source [[[$new_block findInst $name] findITerm D] getNet]
  [[$block findInst $name] findITerm D] connect [eco_copy_net $block $source $prefix]
}

# READ DATA
# Every read data register changes, because the read multiplexer takes two more words. Its cone
# holds the whole register map, so rather than copy it, the counter words go in front of the
# old cone. At addresses 0x010 and 0x014 the old multiplexer gives 0, so the new next state is
# the old one ORed with the counter bit that the address selects, cleared by the AXI reset.
# These few cells are written here, since no tool derives them.
proc eco_cell {block master inputs} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_counters_[incr ::eco_cell_count]"]
  lappend ::eco_added_cells $inst
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [eco_new_net $block eco_counters]
  [$inst findITerm Y] connect $net
  return $net
}

# A counter bit, true: the inverter that the synthesis put after the flop, or a new one
proc counter_bit {block new_block counter bit} {
  set pattern [string map [list @counter $counter @bit $bit] {u_counters.@counter\\\[@bit\\\]$*}]
  foreach inst [$new_block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set inverted [[$inst findITerm QN] getNet]
    foreach iterm [$inverted getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        return [eco_copy_net $block [[[$iterm getInst] findITerm Y] getNet] eco_counters]
      }
    }
    return [eco_cell $block INVx1_ASAP7_75t_R [dict create A [eco_copy_net $block $inverted eco_counters]]]
  }
  error "ECO: no register for $counter bit $bit in the new synthesis"
}

proc address_bit {block bit} {
  return [eco_port_net $block "s_axi_araddr\[$bit\]"]
}

set in_reset [eco_output_net [$block findInst {u_host_reset.reset_n_out$_DFF_P_}] QN eco_counters]
set upper [eco_cell $block OR4x1_ASAP7_75t_R [dict create A [address_bit $block 11] B [address_bit $block 10] C [address_bit $block 9] D [address_bit $block 8]]]
set lower [eco_cell $block OR4x1_ASAP7_75t_R [dict create A [address_bit $block 7] B [address_bit $block 6] C [address_bit $block 5] D [address_bit $block 3]]]
set elsewhere [eco_cell $block OR2x2_ASAP7_75t_R [dict create A [eco_cell $block INVx1_ASAP7_75t_R [dict create A [address_bit $block 4]]] B $in_reset]]
set counter_page [eco_cell $block NOR3x1_ASAP7_75t_R [dict create A $upper B $lower C $elsewhere]]
set select_lookup [eco_cell $block AND2x2_ASAP7_75t_R [dict create A $counter_page B [eco_cell $block INVx1_ASAP7_75t_R [dict create A [address_bit $block 2]]]]]
set select_hit [eco_cell $block AND2x2_ASAP7_75t_R [dict create A $counter_page B [address_bit $block 2]]]

set fronts 0
foreach name $changed {
  if {![regexp {^u_axi_regs\.s_axi_rdata\\\[([0-9]+)\\\]\$} $name -> bit]} {
    continue
  }
  set data [[$block findInst $name] findITerm D]
  set old [$data getNet]
  set term [eco_cell $block AO22x1_ASAP7_75t_R [dict create A1 $select_lookup A2 [counter_bit $block $new_block lookup_count $bit] \
    B1 $select_hit B2 [counter_bit $block $new_block hit_count $bit]]]
  $data disconnect
  $data connect [eco_cell $block OR2x2_ASAP7_75t_R [dict create A $old B $term]]
  incr fronts
}
puts "ECO: counter words put in front of $fronts read data registers"

# OTHER CHANGED REGISTERS
# Any other changed register takes its whole cone from the new synthesis, and the old cone's
# gates that then drive nothing are removed.
set orphans {}
foreach name $changed {
  if {[regexp {^u_axi_regs\.s_axi_rdata\\\[} $name]} {
    continue
  }
  set source [$new_block findInst $name]
  foreach pin {D CLK} {
    set data [[$block findInst $name] findITerm $pin]
    set old [$data getNet]
    set new [eco_copy_net $block [[$source findITerm $pin] getNet] eco_counters]
    if {$new ne $old} {
      $data disconnect
      $data connect $new
      if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
        lappend orphans [[$old getFirstOutput] getInst]
      }
    }
  }
  puts "ECO: cone of $name copied"
}
set swept [eco_sweep $block $orphans]
puts "ECO: [llength $swept] gates swept"

# LISTS
set list [open $::env(RESULTS_DIR)/eco_added.txt w]
foreach inst [concat $new_registers $::eco_added_cells] {
  puts $list [$inst getName]
}
close $list
set list [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name $swept {
  puts $list $name
}
close $list
puts "ECO patch: [llength $new_registers] registers and [llength $::eco_added_cells] gates added, [llength $swept] removed"
orfs_write_db $::env(RESULTS_DIR)/1_patch.odb
