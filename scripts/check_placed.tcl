# Fails the flow's placed database on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
# openroad -no_init -exit scripts/check_placed.tcl with LEVEL, ODB, SDC and LOG in the environment.

set level $::env(LEVEL)
set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

# LIBRARIES AND DATABASE
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern {*_SS_nldm_2*.lib* fakeregfile_*.lib} {
  foreach lib [glob -nocomplain $platform/$pattern] {
    if {![string match *SRAM* $lib]} {
      read_liberty $lib
    }
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Every name in the SDC must match; OpenSTA reports a miss as a warning, so the log is read.
set sdc_log $::env(LOG)
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC)
sta::redirect_file_end
set misses 0
set stream [open $sdc_log]
while {[gets $stream line] >= 0} {
  if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no .* matched|matches nothing} $line]} {
    puts "  $line"
    incr misses
  }
}
close $stream
report sdc_names [expr {$misses == 0}] "$misses names match nothing"

# UNCONSTRAINED ENDPOINTS
set unconstrained_log [file rootname $sdc_log].setup.log
sta::redirect_file_begin $unconstrained_log
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
sta::redirect_file_end
set stream [open $unconstrained_log]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set count 0
foreach line $lines {
  if {[string trim $line] ne ""} {
    incr count
  }
}
if {$count > 0} {
  foreach line [lrange $lines 0 9] {
    puts "  $line"
  }
}
report endpoints [expr {$count == 0}] "$count lines from check_setup"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![string match *PLACED* [$inst getPlacementStatus]] && ![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
    puts "  [$inst getName] is [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "  [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
report macros [expr {$illegal == 0 && [llength $macros] > 0}] "[llength $macros] macros, $illegal faults"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open
    }
  }
}
report supplies [expr {$open == 0}] "$open supply pins unconnected"

if {$failures > 0} {
  puts "check_placed $level: $failures checks failed"
  exit 1
}
puts "check_placed $level: all checks passed"
