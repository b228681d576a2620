source $::env(FLOW_SCRIPTS)/scan_util.tcl

# Chains are stitched once the cells have their global places, and again once the clock tree
# is built. Each chain holds the flops of one clock, and the flops of a clock are cut into equal
# runs for its chains. SCAN_CHAINS lists each chain as INDEX:CLOCK.
#
# A chain visits the flops of one clock net at a time: a clock gate's net before the tree is
# built, a leaf net of the tree after. Neighbours in a chain then share most of their clock
# path, so that the direct shift paths meet hold without a buffer on each. Both the nets and the
# flops of a net are taken in a serpentine over bands of rows.
set block [ord::get_db_block]
set band [scan_util::dbu_of 10.0]

proc serpentine {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# FLOPS BY CLOCK NET
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_util::clock_root $inst]
  set net [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  lappend members($clock,$net) [list {*}[serpentine $x $y $band] [$inst getName] $inst]
  lappend nets($clock) $net
}

foreach clock [array names nets] {
  set groups {}
  foreach net [lsort -unique $nets($clock)] {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members($clock,$net) {
      lassign [[lindex $flop 3] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($clock,$net)]
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members($clock,$net)]]]
    lappend groups [list {*}[serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band] $net $ordered]
  }
  set flops($clock) {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $groups]]] {
    lappend flops($clock) {*}[lindex $group 3]
  }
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
  set ordered $flops($clock)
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
