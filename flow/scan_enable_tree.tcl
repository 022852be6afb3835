# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, over 10,000 pins. Both modes hold it constant,
# so the timing repairs leave it as one net, and this tree keeps its slew and load legal.
# Each level groups the level below by square tiles and drives each group from a buffer at its
# centre, so that no net spans more than about one tile of its level:
#   leaves      tiles of 20 um, up to 32 pins, BUFx4f
#   regions     tiles of 45 um, up to 12 leaves, BUFx12f
#   quarters    tiles of 90 um, up to 8 regions, BUFx12f
#   halves      tiles of 180 um, up to 4 quarters, BUFx12f
#   centre      one BUFx12f at the middle of the halves
#   root        one BUFx12f beside the port on the north edge
# The tree is built in the database, without the resizer: inserting its buffers one at a time
# into a net of 10,000 pins took about 16 minutes of global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# The net's load pins, each as {iterm x y} in database units
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Places a new buffer of a master at a point in database units, and returns it
proc scan_enable_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {max([[$block getCoreArea] xMin], int($x) - [$master getWidth] / 2)}]
  set y [expr {max([[$block getCoreArea] yMin], int($y) - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves the loads onto buffers by tile, up to a fanout each, and returns the buffers' inputs as loads
proc scan_enable_level {loads tile fanout master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the scan_en tree"
  }
  set tiles {}
  foreach load $loads {
    lassign $load iterm x y
    dict lappend tiles [list [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]] $load
  }
  set inputs {}
  set count 0
  foreach key [lsort [dict keys $tiles]] {
    set members [lsort -real -index 1 [dict get $tiles $key]]
    set groups [expr {([llength $members] + $fanout - 1) / $fanout}]
    set size [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set inst [scan_enable_buffer $master ${prefix}_$count $x $y]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $net setSigType SIGNAL
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      lappend inputs [list [$inst findITerm A] $x $y]
      incr count
    }
  }
  return $inputs
}

set loads [scan_enable_loads $scan_enable]
set pins [llength $loads]
set levels {}
foreach {tile fanout master prefix} {
  20 32 BUFx4f_ASAP7_75t_R scan_enable_leaf
  45 12 BUFx12f_ASAP7_75t_R scan_enable_region
  90 8 BUFx12f_ASAP7_75t_R scan_enable_quarter
  180 4 BUFx12f_ASAP7_75t_R scan_enable_half
  1000 4 BUFx12f_ASAP7_75t_R scan_enable_centre
} {
  set loads [scan_enable_level $loads $tile $fanout $master $prefix]
  lappend levels [llength $loads]
}

# The root sits 5 um inside the port and drives the centre buffer
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
set root [scan_enable_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_enable_root $pin_x [expr {$pin_y - 5 * $dbu}]]
set root_net [odb::dbNet_create $block scan_enable_root_net]
$root_net setSigType SIGNAL
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $scan_enable
puts "scan_en tree: $pins pins, [join $levels { / }] buffers from leaves to centre, 1 root"

# SCAN PORT BUFFERS
# The flow buffers its ports before the chains exist, so each scan_in port reached its chain's
# first flop directly, and a scan_out whose tied-off port buffer the placement's repair had
# removed was joined to its last flop's net. Each such port gets a buffer 2 um inside its pin.
# The buffers are not marked do-not-touch: the placement's design repair stops (RSZ-3006) when it
# cannot buffer a net whose load is such a cell.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {scan_in*} $name]} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set index [regsub -all {[^0-9]} $name {}]
    set inst [scan_enable_buffer $master scan_in_buffer_$index $pin_x [expr {$pin_y - 2 * $dbu}]]
    set inner [odb::dbNet_create $block scan_in_buffered_$index]
    $inner setSigType SIGNAL
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
    incr port_buffers
  } elseif {[string match {scan_out*} $name]} {
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
      continue
    }
    # The chain's last flop drives the port and its own loads: a buffer of its own goes between
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set index [regsub -all {[^0-9]} $name {}]
    set inst [scan_enable_buffer $master scan_out_buffer_$index $pin_x [expr {$pin_y - 2 * $dbu}]]
    set outer [odb::dbNet_create $block scan_out_port_$index]
    $outer setSigType SIGNAL
    $bterm disconnect
    $bterm connect $outer
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $outer
    incr port_buffers
  }
}
puts "scan ports: $port_buffers buffers added"
