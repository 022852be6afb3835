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
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$version.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TCAM_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TCAM_SDC)
source $platform/setRC.tcl
read_spef -corner $corner $::env(TCAM_SPEF)
