set tolerance 0.1 ;# ps
lassign $argv directory
set runs [lrange $argv 1 end]
if {$directory eq "" || [llength $runs] == 0} {
  puts stderr "usage: tclsh handoff_sdc_compare.tcl DIRECTORY MODE_CORNER..."
  exit 1
}

proc read_report {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set slacks {}
  set ended 0
  set number 0
  foreach line $lines {
    incr number
    if {$ended} {
      error "$file line $number follows the end: '$line'"
    } elseif {$line eq "end"} {
      set ended 1
    } elseif {[regexp {^(setup|hold) (input|output) (\w+) (-?[0-9]+(?:\.[0-9]+)?|none)$} $line -> check direction group slack]} {
      if {[dict exists $slacks "$check $direction $group"]} {
        error "$file line $number repeats $check $direction $group"
      }
      dict set slacks "$check $direction $group" $slack
    } else {
      error "$file line $number not understood: '$line'"
    }
  }
  if {!$ended} {
    error "$file has no end line, so the session stopped early"
  }
  if {[dict size $slacks] == 0} {
    error "$file has no slack"
  }
  return $slacks
}

set failures 0
set compared 0
foreach run $runs {
  if {[catch {
    set project [read_report $directory/${run}_project.txt]
    set resolved [read_report $directory/${run}_resolved.txt]
  } message]} {
    puts "$run: $message"
    incr failures
    continue
  }
  if {[lsort [dict keys $project]] ne [lsort [dict keys $resolved]]} {
    puts "$run: the reports name different port groups"
    incr failures
    continue
  }
  puts [format "%-12s %-6s %-7s %-10s %10s %10s %8s" run check ports group project resolved diff]
  dict for {key expected} $project {
    lassign $key check direction group
    set found [dict get $resolved $key]
    if {$expected eq "none" || $found eq "none"} {
      set difference -
      set verdict [expr {$expected eq $found ? "no path" : "FAIL"}]
    } else {
      set difference [format %.3f [expr {$found - $expected}]]
      set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
    }
    puts [format "%-12s %-6s %-7s %-10s %10s %10s %8s  %s" $run $check $direction $group $expected $found $difference $verdict]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    incr compared
  }
}

if {$failures > 0} {
  puts "FAIL: $failures port slacks or reports did not pass"
  exit 1
}
puts "PASS: $compared port slacks in [llength $runs] mode and corner pairs agree within $tolerance ps"
