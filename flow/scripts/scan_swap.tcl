source $::env(FLOW_SCRIPTS)/scan_util.tcl

# FLOW TIMING
scan_util::free_scan_enable

set block [ord::get_db_block]
set scan_enable [scan_util::port_net $::env(SCAN_ENABLE_PORT)]

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each gate that it infers low. Every gate takes scan_en
# instead, so that shift reaches every flop.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] eq [$scan_enable getName]} {
    continue
  }
  scan_util::reconnect $pin $scan_enable
  incr moved
}
puts "scan: $moved clock gates moved to $::env(SCAN_ENABLE_PORT)"

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name. The first
# stages of each synchronizer (SCAN_EXCLUDE) stay plain flops, so that no chain runs through them.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive threshold]} {
    continue
  }
  if {[scan_util::excluded $inst]} {
    incr kept
    continue
  }
  set flop [scan_util::replace_master $inst SDFHx${drive}_ASAP7_75t_$threshold]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept plain"

scan_util::remove_idle_ties
