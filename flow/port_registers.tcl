# PORT REGISTERS
# Sourced by the clock report (scripts/clock_report.tcl), the tree stage and the ECO rounds, so
# that the flow sets the registers that the report measures.

# The plan's port groups: name, clock and the port patterns whose registers belong to the group
set ::port_groups {
  P1 clk {hdr_in_*}
  P7 clk {hdr_out_* res_*}
  AXI axi_clk {s_axi_*}
}

# Registers reached from the ports through logic alone, on the way in or out
proc port_registers {pattern registers} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {$input != [$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        foreach next [$inst getITerms] {
          set onward [expr {$input ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$onward && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
