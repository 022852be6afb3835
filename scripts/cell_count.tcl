read_db $::env(RESULTS_DIR)/$::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT
set cells 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match TIE* $name]} {
    incr ties
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# REPORT
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $::env(ODB_FILE)}]
puts [format "%s cells %d without_buffers %d flops %d area_um2 %.0f slvt_pct %.1f macros %d" \
  $label $cells [expr {$cells - $buffers - $ties}] $flops $area [expr {100.0 * $slvt / max($cells, 1)}] $macros]

# LIMITS
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
if {[info exists ::env(SLVT_LIMIT)] && $slvt_pct > $::env(SLVT_LIMIT)} {
  puts "FAIL: SLVT cells are [format %.1f $slvt_pct]% of $cells, over the limit of $::env(SLVT_LIMIT)%"
  exit 1
}
if {[info exists ::env(SLVT_LIMIT)]} {
  puts "PASS: SLVT cells are [format %.1f $slvt_pct]% of $cells, within $::env(SLVT_LIMIT)%"
}
