# FUNCTIONAL ECO: A BAD CONSTRAINT FOR THE FIX STAGE'S TIMING GUARD
# Read in place of the project's functional constraints by make counters-fix-guards. This file is
# a test input only.
# On the repair stage's layout the fix stage buffers eco_counters_net_48 for slew, which moves the
# earliest arrival at the D pin of u_counters.hit_copy from 462.5 to 387.2 ps at FF, and its
# hold slack from +154.5 to +79.4 ps. A hold uncertainty of 127 ps at that register's clock pin,
# 117 ps above the project's 10 ps, leaves the path at +37.5 ps before the buffer and puts it at
# -37.6 ps after, so the stage must stop on the added hold miss. The same uncertainty puts the
# register's SI pin at -88.7 ps at FF and -30.8 ps at SS both before and after, which leaves the
# miss counts that the stage compares at 2 to 3 at FF and 1 to 1 at SS. The figures are from a
# copy of the fix stage that reported these paths before and after the buffer, on the repair
# stage's layout of 1b54974.
# A bound by set_min_delay, on the path or on the D pin, does not serve: the stage's hold query
# (hold_ends in flow/timing.tcl) did not list the D pin under such a bound, although a query to
# that pin gave -40.6 ps.
source [file join [file dirname [file normalize [info script]]] .. constraints tcam_stage.func.sdc]
set_clock_uncertainty -hold 127 [get_pins {u_counters.hit_copy$_DFF_P_/CLK}]
