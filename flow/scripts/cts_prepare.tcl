source $::env(FLOW_SCRIPTS)/clock_util.tcl

# CLOCK WIRES
# The tree is routed on M4 and above. The platform's clock estimate of 51 ohm/um is M2's, while
# M5 has 19, so the builder sizes the tree with M5.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The banks leave the tree builder's macro tree and are hung on the register tree afterwards,
# ahead of their launching registers, so that their 50 ps of hold needs few buffers.
set ::bank_clock_pins [clock_util::detach_banks]

# ROOT GATES
# The clock gate wrapper maps to ICGx1, which would drive the whole tree's root buffer from the
# clock pin at about 150 ps of slew. A wrapper's gate whose clock comes straight from a port is
# sized up.
set root_gate [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_icg [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [$clock_net getBTermCount] > 0} {
    $inst swapMaster $root_gate
    puts "cts: root gate [$inst getName] is now $::env(ROOT_GATE_CELL)"
  }
}

# CLOCK NET BUFFERS
# Placement's repair buffers a long clock net like any other, and the tree builder would keep
# that chain ahead of its root.
clock_util::remove_clock_buffers core_clk

# PARTITION CLOCK PINS
# The top feeds the partitions from a trunk of its own once its tree is built, and holds its
# registers back to the partitions' own latency.
set ::partition_clock_pins [clock_util::detach_partitions]

# GATE CLONES
# With CLOCK_GATE_SPAN set, a synthesized clock gate whose registers spread wider than that, or
# number more than CLOCK_GATE_SINKS, is copied for each group of them (clock_util::clone_gates),
# and the copies are legalized before the tree is built. With CLOCK_GATE_SLOT set, no two of the
# gates and copies share a slot of that pitch.
if {[env_var_exists_and_non_empty CLOCK_GATE_SPAN]} {
  set slot_um [expr {[env_var_exists_and_non_empty CLOCK_GATE_SLOT] ? $::env(CLOCK_GATE_SLOT) : 0}]
  if {[clock_util::clone_gates $::env(CLOCK_GATE_SPAN) $::env(CLOCK_GATE_SINKS) $slot_um] > 0} {
    detailed_placement
    check_placement -verbose
  }
  if {$slot_um > 0} {
    clock_util::hold_slotted_gates
  }
}
