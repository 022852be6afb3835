# ECO SESSIONS: LOADING
# Sourced by the extraction sessions (flow/eco_extract.tcl) and the ECO rounds (flow/eco.tcl).
# The project's SDC is read afresh rather than the flow's copy: its input delays refer to the
# register nearest the mean clock arrival, and that register is chosen on the routed tree here,
# as in sign-off, not on the tree stage's global route.
# The caller sets eco_database, the database in the results folder, before sourcing this file
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_database
set ::clock_tree_built 1
source $::env(TCAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] timing.tcl]
