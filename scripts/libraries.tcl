# CELL LIBRARIES OF ONE CORNER
# Sourced by the report, hand-off and ECO report sessions. Reads the kit's standard cells of the
# three threshold flavours and the SRAM at one process corner.
#   corner   the STA corner to read them into, or "" in a session without named corners
#   process  SS or FF
#   seq_dir  a folder with copies of the SEQ libraries to read instead of the platform's, or ""
proc tcam_read_libraries {corner process {seq_dir ""}} {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  set target [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$target $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$version.lib.gz
    }
    set seq asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    read_liberty {*}$target [expr {$seq_dir eq "" ? "$platform/lib/NLDM/$seq" : "$seq_dir/$seq"}]
  }
  # The SRAM has only a typical view, which stands for both corners
  read_liberty {*}$target $platform/lib/NLDM/fakeram7_64x256.lib
}
