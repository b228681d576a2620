set script [file normalize [info script]]
set corners {slow fast typical}
set skew_limit 100.0
set insertion_limit 595.0

# SESSIONS
# Called without CHECK_CORNER, the script runs itself once for each corner, in functional mode.
if {![info exists ::env(CHECK_CORNER)]} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks_work/clock_tree"}]
  set limit [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]
  file mkdir $work
  set broken {}
  set over {}
  set figures {}
  set worst_insertion 0.0
  set worst_skew 0.0
  foreach corner $corners {
    set ::env(CHECK_MODE) func
    set ::env(CHECK_CORNER) $corner
    set log $work/$corner.log
    catch {exec timeout $limit [info nameofexecutable] -threads 2 -no_splash -exit $script >& $log}
    set line ""
    set handle [open $log]
    foreach text [split [read $handle] \n] {
      if {[string match "TREE RESULT *" $text] || [string match "FLAT RESULT *" $text]} {
        set line $text
      }
    }
    close $handle
    puts "$corner: [expr {$line eq "" ? "no result, see $log" : $line}]"
    if {[regexp {^TREE RESULT (PASS|FAIL) insertion (\S+) skew (\S+) } $line -> verdict insertion skew]} {
      lappend figures "$corner $insertion and $skew"
      set worst_insertion [expr {max($worst_insertion, $insertion)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
      if {$verdict eq "FAIL"} {
        lappend over $corner
      }
    } elseif {[regexp {^FLAT RESULT FAIL - (.*)$} $line -> reason]} {
      lappend broken "$corner: $reason"
    } else {
      lappend broken "$corner: no result line (timed out or crashed), see $log"
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
  if {[llength $broken]} {
    puts "CHECK clock_tree FAIL - [llength $broken] of 3 corners did not run: [join $broken {; }]"
    exit 1
  }
  set summary "ps insertion and $worst_skew ps skew at worst (latest core_clk arrival at a flop, and latest minus earliest over all flops of all levels; limits $insertion_limit and $skew_limit); [join $figures {, }] ps"
  if {[llength $over]} {
    puts "CHECK clock_tree FAIL $worst_insertion $summary; over the limit at [join $over {, }]"
    exit 1
  }
  puts "CHECK clock_tree PASS $worst_insertion $summary"
  exit 0
}

source [file join [file dirname $script] flat_session.tcl]

# ARRIVALS
# Insertion delay is the latest arrival of the rising core_clk edge, from the port, at the
# clock pin of any flop of any level, with the SDC's derates. Skew is the latest minus the
# earliest of those arrivals over all flops, whether or not they share paths. The banks'
# clock pins are left out, because they are clocked ahead on purpose, and are reported.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set clock [get_clocks -quiet core_clk]
if {![llength $clock]} {
  flat_fail "no clock core_clk in the SDC"
}
# Arrivals exist once the timer has run.
worst_slack -max
set arrivals {}
set banks {}
set missing {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend missing $name
    continue
  }
  if {[string match fakeregfile* $cell]} {
    lappend banks [list $arrival $name]
  } else {
    lappend arrivals [list $arrival $name]
  }
}
if {[llength $missing]} {
  flat_fail "[llength $missing] core_clk register clock pins have no arrival, first [lindex $missing 0]"
}
if {![llength $arrivals]} {
  flat_fail "no flop is clocked by core_clk"
}

set ordered [lsort -real -index 0 $arrivals]
lassign [lindex $ordered 0] earliest earliest_pin
lassign [lindex $ordered end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts "flops on core_clk: [llength $ordered]"
puts "earliest: [format %.1f $earliest] ps at $earliest_pin"
puts "latest: [format %.1f $latest] ps at $latest_pin"
foreach entry [lrange $ordered end-4 end] {
  puts "  late sink [format %.1f [lindex $entry 0]] [lindex $entry 1]"
}
if {[llength $banks]} {
  set banks [lsort -real -index 0 $banks]
  puts "bank clock pins: [llength $banks], [format %.1f [lindex $banks 0 0]] to [format %.1f [lindex $banks end 0]] ps"
}

set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts "TREE RESULT $verdict insertion [format %.1f $latest] skew [format %.1f $skew] over [llength $ordered] flops"
