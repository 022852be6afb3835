# LIBRARIES
# Setup is judged at SS and hold at FF, the corners where each binds
set platform [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [file normalize [info script]]] libraries.tcl]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  tcam_read_libraries $corner $process
}

# DATABASE
set database $::env(TCAM_ODB)
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TCAM_SDC)

# PARASITICS
source $platform/setRC.tcl
if {[info exists ::env(TCAM_SPEF_SLOW)] && $::env(TCAM_SPEF_SLOW) ne "" && [info exists ::env(TCAM_SPEF_FAST)] && $::env(TCAM_SPEF_FAST) ne ""} {
  read_spef -corner slow $::env(TCAM_SPEF_SLOW)
  read_spef -corner fast $::env(TCAM_SPEF_FAST)
  set parasitics "the sign-off run's extracted parasitics, SS.spef at SS and FF.spef at FF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from the global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
}

# REGISTER GROUPS
# Names are matched without the escapes that the database keeps in them
set patterns {
  header  {^stations\[([0-9]+)\]\.u_station\.data_group\[[0-9]+\]\.data\[[0-9]+\]}
  key     {^u_crossbar\.key_group\[[0-9]+\]\.key_part\[[0-9]+\]}
  column  {^columns\[([0-9]+)\]\.u_column\.match_group\[[0-9]+\]\.match_part\[[0-9]+\]}
  hold    {^columns\[([0-9]+)\]\.u_column\.slices\[[0-9]+\]\.u_slice\.hold_group\[[0-9]+\]\.hold_part\[[0-9]+\]}
  sram    {^columns\[([0-9]+)\]\.u_column\.slices\[[0-9]+\]\.u_slice\.u_sram\.u_macro$}
}
set groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict for {kind pattern} $patterns {
    if {[regexp $pattern $name -> index]} {
      dict lappend groups [string trimright "$kind $index"] $inst
      break
    }
  }
}
foreach kind {header key column hold sram} {
  if {[llength [dict filter $groups key "$kind*"]] == 0} {
    error "no $kind registers or SRAMs match [dict get $patterns $kind]"
  }
}
foreach station {1 2 3 4 5 6 7} {
  if {![dict exists $groups "header $station"]} {
    error "header station P$station is not in the database"
  }
}
set columns [lsort -integer [lmap key [dict keys [dict filter $groups key "sram *"]] {lindex $key 1}]]
foreach column $columns {
  foreach kind {column hold} {
    if {![dict exists $groups "$kind $column"]} {
      error "column $column has SRAMs but no $kind registers"
    }
  }
}

# PINS OF EACH GROUP
proc terms {insts names} {
  set found {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      foreach pattern $names {
        if {[string match $pattern $name] && [$term getNet] ne "NULL"} {
          lappend found $term
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "no pins $names on [[lindex $insts 0] getName] and the rest of its group"
  }
  return $found
}

proc ports {pattern} {
  set found [lmap port [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$port getName]] ? $port : [continue]}
  }]
  if {[llength $found] == 0} {
    error "no ports $pattern"
  }
  return $found
}

proc outputs {insts} {
  lmap inst $insts {$inst getFirstOutput}
}

# CONES
# The cells of a bus segment are those both in the fanout of its start and the fanin of its end,
# through logic alone. Registers, clock gates and SRAMs end a cone.
proc stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc cone {starts direction} {
  set nets {}
  set cells {}
  set queue {}
  foreach start $starts {
    if {[$start getNet] ne "NULL"} {
      lappend queue [$start getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    if {$direction eq "forward"} {
      set terms [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    } else {
      set terms [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    }
    foreach term $terms {
      set inst [$term getInst]
      if {[stops $inst] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [list $nets $cells]
}

# WIRES
# Detailed routes are read from each net's wire, global routes from its guides. A guide is one
# gcell wide, so its run is its long side less its short side.
proc layer_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          continue
        }
        set run [expr {abs([$box getDX] - [$box getDY]) / double($dbu)}]
        set layer [[$shape cget -layer] getName]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $run}]
      }
    }
    return [list detailed $lengths]
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    foreach guide $guides {
      set box [$guide getBox]
      set run [expr {abs([$box dx] - [$box dy]) / double($dbu)}]
      set layer [[$guide getLayer] getName]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $run}]
    }
    return [list global $lengths]
  }
  return [list none {}]
}

# SLACK
# The worst path of a kind that ends at a station's pins, at one corner
proc worst_slack {objects delay corner} {
  set pins {}
  foreach object $objects {
    if {[string match *dbBTerm $object]} {
      lappend pins [get_ports [$object getName]]
    } else {
      lappend pins [sta::find_pin [$object getName]]
    }
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no constrained $delay path at $corner ends at [[lindex $objects 0] getName] or the rest of its station"
  }
  return [get_property [lindex $paths 0] slack]
}

# PLACES
proc span {objects} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach object $objects {
    set box [$object getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [format "%.1f to %.1f" [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}]] \
    [format "%.1f to %.1f" [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]]
}

# STATIONS AND SEGMENTS
# Each station: bus, name, what it holds, the objects that place it, and its setup endpoints.
# Each segment: bus, name, start pins, end pins.
set stations {}
set segments {}

set west_ports [ports {hdr_in_data*}]
set east_ports [ports {hdr_out_data*}]
lappend stations [list header "west pins" "[llength $west_ports] ports" $west_ports {}]
foreach station {1 2 3 4 5 6 7} {
  set flops [dict get $groups "header $station"]
  lappend stations [list header P$station "[llength $flops] flops" $flops [terms $flops D]]
}
lappend stations [list header "east pins" "[llength $east_ports] ports" $east_ports $east_ports]
lappend segments [list header "west pins to P1" $west_ports [terms [dict get $groups "header 1"] D]]
foreach station {1 2 3 4 5 6} {
  lappend segments [list header "P$station to P[expr {$station + 1}]" \
    [outputs [dict get $groups "header $station"]] [terms [dict get $groups "header [expr {$station + 1}]"] D]]
}
lappend segments [list header "P7 to east pins" [outputs [dict get $groups "header 7"]] $east_ports]

set srams [concat {*}[lmap column $columns {dict get $groups "sram $column"}]]
set key_flops [dict get $groups key]
lappend stations [list key "P2 key register" "[llength $key_flops] flops" $key_flops [terms $key_flops D]]
lappend stations [list key "P3 SRAM address" "[llength $srams] SRAMs" [terms $srams {addr_in*}] [terms $srams {addr_in*}]]
lappend segments [list key "P2 to SRAM address" [outputs $key_flops] [terms $srams {addr_in*}]]

foreach column $columns {
  set column_srams [dict get $groups "sram $column"]
  set flops [dict get $groups "column $column"]
  lappend stations [list read "column $column SRAM read data" "[llength $column_srams] SRAMs" [terms $column_srams {rd_out*}] {}]
  lappend stations [list read "column $column P4 register" "[llength $flops] flops" $flops [terms $flops D]]
  lappend segments [list read "column $column SRAMs to P4" [terms $column_srams {rd_out*}] [terms $flops D]]
}

foreach column $columns {
  set column_srams [dict get $groups "sram $column"]
  set flops [dict get $groups "hold $column"]
  lappend stations [list write "column $column hold registers" "[llength $flops] flops" $flops [terms $flops D]]
  lappend stations [list write "column $column SRAM write data" "[llength $column_srams] SRAMs" [terms $column_srams {wd_in*}] [terms $column_srams {wd_in*}]]
  lappend segments [list write "column $column read data to hold registers" [terms $column_srams {rd_out*}] [terms $flops D]]
  lappend segments [list write "column $column hold registers and bypass to SRAMs" \
    [concat [outputs $flops] [terms $column_srams {rd_out*}]] [terms $column_srams {wd_in*}]]
}

# MEASURE
set kinds {}
set sources {}
set measures {}
foreach segment $segments {
  lassign $segment bus name starts ends
  lassign [cone $starts forward] forward_nets forward_cells
  lassign [cone $ends backward] backward_nets backward_cells
  set nets [dict keys [dict filter $forward_nets script {net value} {dict exists $backward_nets $net}]]
  set cells [dict keys [dict filter $forward_cells script {cell value} {dict exists $backward_cells $cell}]]
  if {[llength $nets] == 0} {
    error "$bus bus: no net joins the start and end of segment '$name'"
  }

  set buffers 0
  set inverters 0
  set holds 0
  set logic 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {![dict exists $kinds $master]} {
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$lib_cell eq ""} {
        error "no Liberty cell $master"
      }
      dict set kinds $master [expr {[get_property $lib_cell is_buffer] ? "buffer" : [get_property $lib_cell is_inverter] ? "inverter" : "logic"}]
    }
    switch [dict get $kinds $master] {
      buffer {
        incr buffers
        if {[regexp {^hold[0-9]+$} [$cell getName]]} {
          incr holds
        }
      }
      inverter {
        incr inverters
      }
      logic {
        incr logic
      }
    }
  }

  set lengths {}
  foreach net $nets {
    lassign [layer_lengths $net] source net_lengths
    if {$source eq "none" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "$bus bus: net [$net getName] of segment '$name' has neither routed wires nor guides"
    }
    dict set sources $source 1
    dict for {layer length} $net_lengths {
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    }
  }
  lappend measures [list $bus $name [llength $nets] $buffers $holds $inverters $logic $lengths]
}
dict unset sources none
if {[dict size $sources] != 1} {
  error "the bus nets carry [join [dict keys $sources] { and }] routes, so the layers can't be read from one kind"
}
set wires [dict get {
  detailed "the detailed routes of the nets (their wires in the database)"
  global "the global-route guides of the nets, which are one gcell wide, so each is an estimate"
} [lindex [dict keys $sources] 0]]

# Layers that carry any bus wire, bottom up
set levels {}
foreach measure $measures {
  dict for {layer length} [lindex $measure end] {
    if {$length < 0.5} {
      continue
    }
    dict set levels $layer [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
  }
}
set layers [lmap pair [lsort -integer -index 1 [lmap {layer level} $levels {list $layer $level}]] {lindex $pair 0}]

set segment_rows {}
foreach measure $measures {
  set lengths [lindex $measure end]
  set row [lrange $measure 1 end-1]
  foreach layer $layers {
    lappend row [expr {[dict exists $lengths $layer] ? [format "%.0f" [dict get $lengths $layer]] : 0}]
  }
  dict lappend segment_rows [lindex $measure 0] $row
}

set station_rows {}
foreach station $stations {
  lassign $station bus name content objects endpoints
  lassign [span $objects] x y
  if {[llength $endpoints] > 0} {
    set setup [format "%.1f" [worst_slack $endpoints max slow]]
    set hold [format "%.1f" [worst_slack $endpoints min fast]]
  } else {
    set setup start
    set hold start
  }
  dict lappend station_rows $bus [list $name $content $x $y $setup $hold]
}

# DOCUMENT
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set station_header {Station Content "x (um)" "y (um)" "Worst setup slack at SS (ps)" "Worst hold slack at FF (ps)"}
set segment_header [concat {Segment Nets Buffers "Hold buffers" Inverters Logic} [lmap layer $layers {string cat $layer " (um)"}]]
set titles {
  header "Header vector"
  key "Key"
  read "SRAM read data"
  write "SRAM write data"
}
set notes {
  header "The header vector runs from the west pins through the data flops of the seven stations to the east pins."
  key "The key register of P2 drives the address pins of every SRAM, which sample it at P3, through each slice's address mux."
  read "Each SRAM's read data is ANDed in its column into the column's P4 register."
  write "The bit insert takes the read data into the slice's hold register, and the write-data mux feeds the SRAM from the hold register or straight from the bit insert."
}

set text {}
lappend text "Bus plan of tcam_stage" [string repeat = 22] ""
lappend text "The four wide buses of tcam_stage are the header vector, the key, the SRAM" \
  "read data and the SRAM write data. For each bus the tables give its stations," \
  "the routing layers and repeaters of the segments between them, and the worst" \
  "setup slack at SS and hold slack at FF at each station. The SRAM has a" \
  "typical timing view only, with no derate on its setup and hold checks, so" \
  "every slack at a station of SRAM pins, and every slack of a path that" \
  "starts at SRAM read data, is an estimate." ""
lappend text "This file is generated by ``scripts/bus_plan.tcl`` (``make bus-plan``) from [expr {[info exists ::env(TCAM_RUN)] ? $::env(TCAM_RUN) : "``[file tail $database]``"}]."
lappend text "Timing uses $parasitics." \
  "Wire lengths come from $wires." ""
lappend text "- A station is a group of registers or SRAM pins, and its x and y spans" \
  "  enclose them. Its slacks are those of the worst setup and hold paths" \
  "  ending at it, and \"start\" marks a station where paths only begin." \
  "- A segment holds the nets and cells between two stations. Buffers include" \
  "  the hold buffers, and logic counts the other cells, such as muxes and AND" \
  "  gates. A net that feeds two segments counts in both, as the SRAM read data" \
  "  does." ""
dict for {bus title} $titles {
  lappend text $title [string repeat - [string length $title]] ""
  lappend text [dict get $notes $bus] ""
  lappend text [table $station_header [dict get $station_rows $bus]] ""
  lappend text [table $segment_header [dict get $segment_rows $bus]] ""
}

set output [expr {[info exists ::env(TCAM_BUS_PLAN)] ? $::env(TCAM_BUS_PLAN) : [file join [file dirname [file normalize [info script]]] .. doc bus_plan.rst]}]
set file [open $output w]
puts -nonewline $file [join $text \n]
close $file
puts [join $text \n]
