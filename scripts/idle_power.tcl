set script [file normalize [info script]]
set ratio_limit 15.0
set annotated_least 95.0

# SESSIONS
# Called without CHECK_WINDOW, the script runs itself for the load and the idle window, at the
# typical corner in functional mode, with the activity that scripts/power_activity.py recorded.
if {![info exists ::env(CHECK_WINDOW)]} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks_work/idle_power"}]
  set limit [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]
  file mkdir $work
  set broken {}
  foreach window {load idle} {
    set ::env(CHECK_WINDOW) $window
    set ::env(CHECK_MODE) func
    set ::env(CHECK_CORNER) typical
    set log $work/$window.log
    catch {exec timeout $limit [info nameofexecutable] -threads 2 -no_splash -exit $script >& $log}
    set line ""
    set handle [open $log]
    foreach text [split [read $handle] \n] {
      if {[string match "POWER RESULT *" $text] || [string match "FLAT RESULT *" $text]} {
        set line $text
      }
    }
    close $handle
    puts "$window: [expr {$line eq "" ? "no result, see $log" : $line}]"
    if {[regexp {^POWER RESULT (\S+) cells (\S+) mW} $line -> name power($window)]} {
      continue
    } elseif {[regexp {^(?:POWER|FLAT) RESULT FAIL - (.*)$} $line -> reason]} {
      lappend broken "$window: $reason"
    } else {
      lappend broken "$window: no result line (timed out or crashed), see $log"
    }
  }
  unset ::env(CHECK_WINDOW) ::env(CHECK_MODE) ::env(CHECK_CORNER)
  if {[llength $broken]} {
    puts "CHECK idle_power FAIL - [join $broken {; }]"
    exit 1
  }
  if {$power(load) <= 0} {
    puts "CHECK idle_power FAIL - no standard-cell power under load"
    exit 1
  }
  set ratio [expr {100.0 * $power(idle) / $power(load)}]
  set summary "[format %.2f $ratio]% idle over load standard-cell power ($power(idle) mW over $power(load) mW, typical corner, macros left out)"
  if {$ratio > $ratio_limit} {
    puts "CHECK idle_power FAIL $summary, over $ratio_limit%"
    exit 1
  }
  puts "CHECK idle_power PASS $summary"
  exit 0
}

source [file join [file dirname $script] flat_session.tcl]

proc power_fail {reason} {
  puts "POWER RESULT FAIL - $reason"
  exit 1
}

# ACTIVITY
set window $::env(CHECK_WINDOW)
set saif [flat_env CHECK_SAIF_$window]
set scope [expr {[info exists ::env(CHECK_SAIF_SCOPE)] ? $::env(CHECK_SAIF_SCOPE) : "dre_power_tb/bench/dut"}]
if {![file exists $saif]} {
  power_fail "activity of the $window window missing: $saif"
}
if {[catch {read_saif -scope $scope $saif} message]} {
  power_fail "read_saif $saif: $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  power_fail "unparsed activity annotation report: [string range $annotation 0 200]"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < $annotated_least} {
  power_fail "activity of [format %.1f $share]% of the pins from $saif (scope $scope), under $annotated_least%"
}

# POWER
# design_power gives internal, switching, leakage and total for the whole design, then for
# sequential, combinational, clock, macro and pad cells.
report_power
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  power_fail "design_power gave [llength $figures] figures"
}
set total [lindex $figures 3]
set macro [lindex $figures 19]
set pad [lindex $figures 23]
set cells [expr {($total - $macro - $pad) * 1e3}]
puts "POWER RESULT $window cells [format %.4f $cells] mW macros [format %.4f [expr {$macro * 1e3}]] mW, activity of [format %.1f $share]% of the pins"
