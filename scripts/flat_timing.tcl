set script [file normalize [info script]]
set modes {func shift}
set corners {slow fast typical}

# SESSIONS
# Called without CHECK_MODE, the script runs itself once for each mode and corner.
if {![info exists ::env(CHECK_MODE)]} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks_work/flat_timing"}]
  set limit [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]
  file mkdir $work
  set broken {}
  set negative {}
  set figures {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set log $work/$mode.$corner.log
      catch {exec timeout $limit [info nameofexecutable] -threads 2 -no_splash -exit $script >& $log}
      set line ""
      set handle [open $log]
      foreach text [split [read $handle] \n] {
        if {[string match "FLAT RESULT *" $text]} {
          set line $text
        }
      }
      close $handle
      puts "$mode $corner: [expr {$line eq "" ? "no result, see $log" : $line}]"
      if {[regexp {^FLAT RESULT (PASS|FAIL) setup (\S+) (\S+) hold (\S+) (\S+)$} $line -> verdict setup setup_tns hold hold_tns]} {
        lappend figures [list $setup $setup_tns $hold $hold_tns "$mode $corner"]
        if {$verdict eq "FAIL"} {
          lappend negative "$mode $corner"
        }
      } elseif {[regexp {^FLAT RESULT FAIL - (.*)$} $line -> reason]} {
        lappend broken "$mode $corner: $reason"
      } else {
        lappend broken "$mode $corner: no result line (timed out or crashed), see $log"
      }
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
  if {[llength $broken]} {
    puts "CHECK flat_timing FAIL - [llength $broken] of 6 sessions did not run: [join $broken {; }]"
    exit 1
  }
  set setup [lindex [lsort -real -index 0 $figures] 0]
  set hold [lindex [lsort -real -index 2 $figures] 0]
  set setup_tns [lindex [lsort -real -index 1 $figures] 0 1]
  set hold_tns [lindex [lsort -real -index 3 $figures] 0 3]
  set summary "setup WNS [lindex $setup 0] ps ([lindex $setup 4]) TNS $setup_tns ps, hold WNS [lindex $hold 2] ps ([lindex $hold 4]) TNS $hold_tns ps, worst of 2 modes and 3 corners"
  set least [expr {min([lindex $setup 0], [lindex $hold 2])}]
  if {[llength $negative]} {
    puts "CHECK flat_timing FAIL $least negative slack in [join $negative {, }]: $summary"
    exit 1
  }
  puts "CHECK flat_timing PASS $least $summary"
  exit 0
}

source [file join [file dirname $script] flat_session.tcl]

# SLACK
set figures {}
foreach side {max min} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    flat_fail "no constrained path for [expr {$side eq "max" ? "setup" : "hold"}]"
  }
  lappend figures [format %.1f $slack] [format %.1f $total]
}
lassign $figures setup setup_tns hold hold_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts "FLAT RESULT $verdict setup $setup $setup_tns hold $hold $hold_tns"
