source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

# RAILS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins

# M5 AND M6 OVER THE WHOLE CORE
# M6 runs at twice the density of M5, because it costs the pin channels no
# vertical track.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7
# M7 straps cover the strips and the SRAMs at full density, but a pin channel
# gets only one pair in its middle, to leave its vertical tracks to the SRAM
# pins. That pair halves the span that the M6 straps carry across a channel.
set m7_width 0.544
set m7_pitch 10.8
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m7_margin 1.5
set span_start $core_lx
set spans {}
foreach channel $channel_boxes {
  lappend spans [list $span_start [lindex $channel 0]]
  set span_start [lindex $channel 2]
}
lappend spans [list $span_start $core_ux]
foreach span $spans {
  lassign $span x0 x1
  set count [expr {int(($x1 - $x0 - 2 * $m7_margin - $m7_pitch / 2 - $m7_width) / $m7_pitch) + 1}]
  set used [expr {($count - 1) * $m7_pitch + $m7_pitch / 2 + $m7_width}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$x0 - $core_lx + ($x1 - $x0 - $used) / 2}] -number_of_straps $count
}
set pair [expr {$m7_pitch / 2 + $m7_width}]
foreach channel $channel_boxes {
  lassign $channel x0 y0 x1 y1
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {($x0 + $x1 - $pair) / 2 - $core_lx}] -number_of_straps 1
}

# M8 AND M9 AT THE CHIP GRID PITCH
set chip_pitch 21.6
set chip_width 1.6
set chip_spacing [expr {$chip_pitch / 2 - $chip_width}]
add_pdn_stripe -grid core -layer M8 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch -offset 2.0

# VIAS
# Vias above M6 get an explicit cut pitch, because the default arrays set
# their cuts closer than the spacing rules of V6 to V8 allow.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ROW ENDS BESIDE THE SRAMS
# The rows stop a halo short of each SRAM column, and an M5 strap of either supply can lie up
# to a pitch from that end, so the rails' last cells hung on up to 10 um of 18 nm rail; the
# first sign-off run measured 2.2% of VDD drop there. A pair of M3 straps just inside each
# row end joins every rail there and takes its supply from the M6 straps that cross it.
set rail_strap_width 0.090
set rail_strap_spacing 0.198
set rail_strap_inset 0.2
set row_starts {}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$x0 > $core_lx + 1.0 && [lsearch -real $row_starts $x0] < 0} {
    lappend row_starts $x0
  }
  if {$x1 < $core_ux - 1.0 && [lsearch -real $row_ends $x1] < 0} {
    lappend row_ends $x1
  }
}
set pair_width [expr {2 * $rail_strap_width + $rail_strap_spacing}]
set row_end_pairs 0
foreach x [concat [lsort -real $row_starts] [lsort -real $row_ends]] {
  set first [expr {[lsearch -real $row_starts $x] >= 0 ? $x + $rail_strap_inset : $x - $rail_strap_inset - $pair_width}]
  add_pdn_stripe -grid core -layer M3 -width $rail_strap_width -spacing $rail_strap_spacing \
    -pitch [expr {2 * $pair_width}] -offset [expr {$first + $rail_strap_width / 2 - $core_lx}] -number_of_straps 1
  incr row_end_pairs
}
puts "power grid: M3 strap pairs at $row_end_pairs row ends beside the SRAMs"
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}

# SRAM GRID
# The SRAMs bring VDD and VSS on M4 stripes across their width, which the
# M5 straps of the core grid cross. The grid's halo reaches no further than the SRAM's
# bottom and top edges: with the tap halo of 0.54 um there, the rail of the row below
# each SRAM lay inside it and got no via along the SRAM's width, and the first sign-off
# run measured 6.8% of VSS drop along that rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master_name -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_connect -grid sram -layers {M4 M5}
