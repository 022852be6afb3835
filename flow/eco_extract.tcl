# ECO: EXTRACTION OF A ROUTED DATABASE
# A session of its own that extracts a database with the platform's extraction rules, as the
# sign-off parasitics are made, writes the SPEF and reports timing on it. It never writes the
# database: extraction rewrites every wire in the session's copy (the wires come out ordered,
# with segments of zero extension), and a detailed route on such wires, or a layout written from
# them, breaks the rules (see the hold record, section on the ECO stage).
#   TCAM_ECO_ODB   the database in the results folder
#   TCAM_ECO_SPEF  the SPEF to write there, without its extension
set eco_database $::env(TCAM_ECO_ODB)
source [file join [file dirname [info script]] eco_timing.tcl]

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the platform's via figures
# from its RC file, in kilohms there and in ohms in the database.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        error "ECO: the platform names a via layer $via that the technology does not have"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr cuts
    }
  }
  close $rc
  if {$cuts == 0} {
    error "ECO: no via resistance read from $::env(PLATFORM_DIR)/setRC.tcl"
  }
}


set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(TCAM_ECO_SPEF).spef
write_spef $spef
read_spef $spef
timing_summary $::env(TCAM_ECO_ODB)
