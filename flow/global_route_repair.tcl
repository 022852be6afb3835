# REPAIR ON THE GLOBAL ROUTE
# A session of its own between the global and the detailed route. It reads the global route
# from the database, so the resizer works on global-route parasitics without routing each
# edit again: in the flow's own route-stage repair, which routes every edit incrementally,
# hold repair placed about 340 buffers in 10 minutes. Afterwards the design is legalised and
# routed globally afresh for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing.tcl]

# HOLD MARGIN
# The detailed route and extraction move hold slack from this estimate. On the fourth pass, over
# the endpoints within 60 ps at FF (scripts/hold_shift.tcl), the move at FF had a median of
# -2.1 ps, -5.4 at the 90th percentile, -13.3 at the 99th and -24.1 at worst, and at SS -6.8 at
# the 90th percentile. The SRAM input pins moved further, by -12.6 ps at the median and -22.5 at
# worst, as their clock lead at FF fell once extracted; but on this estimate none of them has
# less than 25 ps of hold slack. A margin of 6 ps covers the 90th percentile, and the ECO
# rounds mend the rest on the extracted routes. A larger margin costs cells: on a trial of this
# stage at 071e8c7, 1,052 endpoints were below 10 ps at SS or FF and 1,611 below 17 ps, and
# the repair placed 2,330 hold cells at 17 ps.
set hold_margin 6

timing_summary "Global route"

# DESIGN RULES
# The route stage had no repair in the first pass, and data nets reached 443 ps of slew at SS.
# A margin of 10% leaves room for the routes that change after the hold buffers. On the second
# pass one net, net11826, passed on the global route and reached 425.9 ps after the detailed
# route: its BUFx10 drove 98 loads packed into 13 by 12 um, and the extracted wire added 140.8 ps
# of delay behind a driver slew of 112 ps, as a long chain through the cluster does. The repair
# therefore splits every net of more than 64 loads, 95 nets on the third pass's tree stage. A
# limit of 32 split 373 nets and took setup at SS from -6.3 to -204.4 ps before the setup repair.
# Neither Liberty nor the SDC limits fanout, and this limit holds in this session only.
set_max_fanout 64 [current_design]
repair_design -slew_margin 10 -cap_margin 10
timing_summary "After design repair"

# SETUP
# The tree of 34ba939 left the worst setup path at -0.8 ps at SS on the tree stage's global
# route. The repair takes every path to a margin of 10 ps first, so that the hold repair,
# which keeps setup slack from going negative, has room.
repair_timing -setup -setup_margin 10 -repair_tns 100
timing_summary "After setup repair"

# HOLD
# Both corners are loaded, and the repair holds each endpoint to the margin at both
allow_hold_cell
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 10
timing_summary "After hold repair"
set endpoint_cells [endpoint_hold_cells $hold_margin hold_endpoint 6 {estimate_parasitics -global_routing}]
bar_hold_cell
timing_summary "After $endpoint_cells endpoint hold cells"
repair_design -slew_margin 10 -cap_margin 10

# LEGALISE AND ROUTE AGAIN
detailed_placement -max_displacement {40 40}
check_placement
# The layer adjustments are not kept in the database. Pin access from the first global route
# stays in the database, and the detailed route computes its own.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
estimate_parasitics -global_routing
timing_summary "Global route after repair"

# SETUP ON THE NEW ROUTE
# Legalising the hold cells moves their neighbours, and the fresh route follows. On a trial of
# this stage with the hold cells of 071e8c7, setup at SS went from +10.3 ps to -13.6 ps on the
# way, on the write data of an SRAM whose fanout buffers had 200 ps of slew. A second setup
# repair on the new route takes it back to the margin, and the edits are legalised and routed.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement -max_displacement {40 40}
check_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
estimate_parasitics -global_routing
timing_summary "Global route after setup repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
