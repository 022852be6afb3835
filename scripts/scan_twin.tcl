# SCAN TWIN
# The scan flop that takes a plain flop's place: DFFHQNx<drive> becomes SDFHx<drive> of the
# same flavour. Returns the scan master, or an empty string for any other master.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDFHx${drive}_ASAP7_75t_$flavour for [$master getName]"
  }
  return $twin
}
