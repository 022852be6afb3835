# SECOND ECO ROUND
# The round of flow/eco.tcl, with design repair only where a pin misses its slew or capacitance
# limit. On the first round's database the resizer's estimate of a net that round 1 routed again
# can stop the session: at b8dbd7d design repair after the hold cells ended with RSZ-0074 (the
# global route of net7457 reached 1 of its 9 pins), with no slew or capacitance miss to mend.
rename repair_design repair_design_always
proc repair_design {args} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "ECO: no slew or capacitance miss, design repair left out"
    return
  }
  repair_design_always {*}$args
}
source [file join [file dirname [file normalize [info script]]] eco.tcl]
