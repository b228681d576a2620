source $::env(FLOW_SCRIPTS)/scan_util.tcl

# Chains are stitched once the cells have their global places. Each chain holds the flops of
# one clock, in a serpentine over bands of rows, and the flops of a clock are cut into equal
# runs for its chains. SCAN_CHAINS lists each chain as INDEX:CLOCK.
set block [ord::get_db_block]
set band [scan_util::dbu_of 10.0]

# FLOPS BY CLOCK
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_util::clock_root $inst]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops($clock) [list $row $key [$inst getName] $inst]
}

set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of $clock $index
}

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach clock [lsort [array names flops]] {
  if {![dict exists $chains_of $clock]} {
    error "scan: flops on $clock but no chain for that clock"
  }
}
dict for {clock indices} $chains_of {
  if {![info exists flops($clock)]} {
    error "scan: no scan flops on $clock for chains $indices"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops($clock)]]]
  set count [llength $ordered]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [scan_util::port_net scan_in\[$index\]]
    for {set position $first} {$position <= $last} {incr position} {
      set flop [lindex $ordered $position 3]
      scan_util::reconnect [$flop findITerm SI] $previous
      puts $report "$index [expr {$position - $first}] [$flop getName]"
      set previous [scan_util::output_net $flop QN]
    }
    scan_util::drive_port scan_out\[$index\] $previous
    puts "scan: chain $index on $clock holds [expr {$last - $first + 1}] flops"
  }
}
close $report
scan_util::remove_idle_ties
