# FUNCTIONAL ECO: ONE CORNER OF A LAYOUT FOR THE REPORTS
# Sourced by eco/paths.tcl and eco/port_hold.tcl. Loads one corner alone, the database, the
# project SDC with the sign-off installation's procedure for the clock arrivals, and the SPEF.
#   TCAM_CORNER  slow or fast
#   TCAM_ODB, TCAM_SDC, TCAM_SPEF
set corner $::env(TCAM_CORNER)
if {$corner ni {slow fast}} {
  error "TCAM_CORNER is '$corner', not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [file normalize [info script]]] .. scripts libraries.tcl]
define_corners $corner
tcam_read_libraries $corner $process
read_db $::env(TCAM_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TCAM_SDC)
source $platform/setRC.tcl
read_spef -corner $corner $::env(TCAM_SPEF)
