source [file join [file dirname [info script]] targets.tcl]

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SCAN FLOPS
# Every flop becomes its scan twin right after the floorplan, so the outline
# counts the scan flop's area in its place.
source [file join [file dirname [info script]] .. .. scripts scan_twin.tcl]
set scan_growth 0.0
foreach inst [$block getInsts] {
  set flop [$inst getMaster]
  set scan_flop [scan_twin $flop]
  if {$scan_flop eq ""} {
    continue
  }
  set scan_growth [expr {$scan_growth + ([$scan_flop getWidth] - [$flop getWidth]) * [$flop getHeight] / double($dbu * $dbu)}]
}
set cell_area [expr {$cell_area + $scan_growth}]

# SITE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# TAP ESTIMATE
# Every row gets a tap each two tap distances outside the macros and an end
# cap at both ends, and each macro adds two end caps to every row it cuts.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set macro_cuts 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_cuts [expr {$macro_cuts + 2.0 * [$master getHeight] / [$site getHeight]}]
  }
}

# OUTLINE
# The die has the exact aspect ratio, and the core sits four rows inside it
# on every side, so the pins stay clear of rows and straps.
set margin [expr {4 * $row_height}]
set taps 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set sum [expr {2 * $margin * ($aspect_ratio + 1)}]
  set die_height [expr {($sum + sqrt($sum * $sum - 4 * $aspect_ratio * (4 * $margin * $margin - $core_area))) / (2 * $aspect_ratio)}]
  set rows [expr {($die_height - 2 * $margin) / $row_height}]
  set core_width [expr {$aspect_ratio * $die_height - 2 * $margin}]
  set row_length [expr {$rows * $core_width - $macro_area / $row_height}]
  set taps [expr {$row_length / (2 * $tap_distance) + 2 * $rows + $macro_cuts}]
}

# SNAP TO TWO ROWS AND TWENTY SITES
set die_height [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_ux [expr {$die_width - $margin}]
set core_uy [expr {$die_height - $margin}]
set core_width [expr {$core_ux - $margin}]
set core_height [expr {$core_uy - $margin}]
set estimate [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
foreach name {CORE_UTILIZATION FLOORPLAN_DEF FOOTPRINT} {
  unset -nocomplain ::env($name)
}

puts [format "outline: cells %.1f um2 (%.1f of it for scan), macros %.1f um2, about %.0f taps" \
  $cell_area $scan_growth $macro_area $taps]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $estimate}]]
