# POST-ROUTE ECO
# Repairs what detailed routing changed, on the routed database with its fill cells. Timing is
# read from the layout's own extraction, one read per corner.
#
# First, threshold swaps, which change no wire (flow/scripts/eco_util.tcl). Cells on paths under
# ECO_SETUP_MARGIN ps of setup slack move one threshold faster (RVT to LVT, and LVT to SLVT where
# SLVT is loaded), and cells on paths under ECO_HOLD_MARGIN ps of hold slack one slower, where
# their setup slack keeps ECO_HOLD_GUARD ps.
#
# Then, unless ECO_ROUTE is 0, the repairs that need wires: leaf nets whose register clock pins
# see more than ECO_CLOCK_SLEW ps are split into groups of ECO_CLOCK_DIAMETER um
# (clock_util::split_leaves), slew and capacitance (repair_design), setup and hold
# (repair_timing), and output ports that meet logic without a buffer. Cells that the repair leaves
# alone keep their places; the nets of new, removed, resized, moved or re-pinned cells lose their
# wires and are routed again, globally and then in detail.
#
# Reads ECO_INPUT (5_3_fillcell.odb in the first round), so that a second run starts from the same
# routed layout. A round of swaps alone writes ECO_NAME.odb, and 5_route.odb and 5_route.sdc for
# the finishing stage, whose own extraction and report give the timing after the round; a round
# with wires writes ECO_NAME_placed.odb for flow/scripts/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
# A round's own setup margin, ECO_SETUP_MARGIN_<ECO_NAME>, stands in for ECO_SETUP_MARGIN.
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN_$::env(ECO_NAME)]} {
  set ::env(ECO_SETUP_MARGIN) [set ::env(ECO_SETUP_MARGIN_$::env(ECO_NAME))]
  puts "ECO: setup margin $::env(ECO_SETUP_MARGIN) ps in round $::env(ECO_NAME)"
}
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(FLOW_SCRIPTS)/clock_util.tcl
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The database holds the cell libraries of the flow that wrote it: revision A's has no SLVT, whose
# LEF a revision B round must add before its first swap.
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYERS, as global routing had them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# The parasitics come from flow/scripts/eco_extract.tcl, run in a session of its own: after an
# extraction in this session, detailed routing ended its first pass with over a million
# violations on the lane.
proc eco_read_parasitics {} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
  if {![file exists $spef]} {
    error "ECO: no parasitics in $spef; run flow/scripts/eco_extract.tcl first"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {when} {
  puts "ECO $when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO $when: [sta::max_slew_violation_count] slew misses,\
    [sta::max_capacitance_violation_count] capacitance misses"
}

# A cell's footprint: its master without the threshold, since the twins of one cell share their
# outline and pins, so that a swap between them needs no new wires.
proc eco_footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t}]
}

# Each cell's footprint, place, orientation and nets, so that every change that moves a pin or a
# connection is found afterwards.
proc eco_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient] $nets]
}

eco_read_parasitics

# REVISION CONSTRAINTS
# A revision's own SDC (ECO_SDC) is read over the start database's, once the layout's parasitics
# are in, so that its port budgets count from the routed tree's mean arrival.
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
eco_report before

# THRESHOLD SWAPS
source $::env(FLOW_SCRIPTS)/eco_util.tcl

# Clock buffers named in ECO_FAST_CLOCK_BUFFERS move one threshold faster, which clocks their
# registers earlier with every wire kept: a leaf whose port registers come later than the
# revision's port budget allows.
if {[env_var_exists_and_non_empty ECO_FAST_CLOCK_BUFFERS]} {
  foreach name $::env(ECO_FAST_CLOCK_BUFFERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no clock buffer $name"
    }
    set master [[$inst getMaster] getName]
    set cell [eco_util::twin $master 1]
    if {$cell eq ""} {
      error "ECO: clock buffer $name ($master) has no faster twin loaded"
    }
    replace_cell [get_cells $name] $cell
    puts "ECO: clock buffer $name from $master to [get_name $cell]"
  }
}

if {!$::env(ECO_ROUTE)} {
  eco_util::slew_upsizes $::env(ECO_MAX_SLEW) $::env(ECO_SLEW_MARGIN) 2 1
}
# Clock gates whose enable misses move one threshold faster where ECO_GATE_SWAPS is 1.
if {[env_var_exists_and_non_empty ECO_GATE_SWAPS] && $::env(ECO_GATE_SWAPS)} {
  eco_util::gate_swaps $::env(ECO_SETUP_MARGIN)
}
set setup_swaps [eco_util::setup_swaps $::env(ECO_SETUP_MARGIN) 6]
set hold_swaps [eco_util::hold_swaps $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_GUARD) 4]
puts "ECO: $setup_swaps cells one threshold faster for setup, $hold_swaps one slower for hold"
eco_report "after the swaps"

proc eco_write {} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_NAME).odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc $::env(RESULTS_DIR)/5_route.sdc
}

if {!$::env(ECO_ROUTE)} {
  # The swaps moved no pin and no wire: the routed layout stands as it is.
  eco_write
  exit
}

# SNAPSHOT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# SLOW LEAVES
# A leaf whose registers' clock pins are over ECO_CLOCK_SLEW ps is split into groups of
# ECO_CLOCK_DIAMETER um, each with its own copy of the leaf buffer on the same input net.
set clock_util::split_tag eco
set clock_util::estimate 0
set slow [eco_util::slow_leaves $::env(ECO_CLOCK_SLEW)]
if {[llength $slow] > 0} {
  clock_util::split_leaves 0 $::env(ECO_CLOCK_DIAMETER) $slow
}

# EARLY REGISTERS
# Each register named in ECO_EARLY_REGISTERS moves its clock pin from its leaf net to the net that
# feeds the leaf's buffer, one stage (about 25 ps) earlier: a port register whose clock comes
# later than the port budget allows.
if {[env_var_exists_and_non_empty ECO_EARLY_REGISTERS]} {
  foreach name $::env(ECO_EARLY_REGISTERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no register $name"
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
      error "ECO: register $name has no clocked clock pin"
    }
    set driver [clock_util::net_driver [$clock_iterm getNet]]
    set leaf_buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$leaf_buffer eq "" || ![clock_util::is_buffer $leaf_buffer]} {
      error "ECO: the clock of $name comes from no buffer"
    }
    set feed [[clock_util::input_iterm $leaf_buffer] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $feed
    puts "ECO: $name clocked from [$feed getName], ahead of [$leaf_buffer getName]"
  }
}

# LATE REGISTERS
# Each register named in ECO_LATE_REGISTERS_<ECO_NAME> takes its clock through ECO_LATE_STAGES
# buffers of ECO_LATE_BUFFER of its own, placed at the register, about 20 ps each at SS: a
# register whose gate clocks it earlier than an input's budget allows. Named for one round alone,
# so that a rebuild's earlier rounds stay as they were.
if {[env_var_exists_and_non_empty ECO_LATE_REGISTERS_$::env(ECO_NAME)]} {
  set late_master [[ord::get_db] findMaster $::env(ECO_LATE_BUFFER)]
  if {$late_master eq "NULL"} {
    error "ECO: no late clock buffer $::env(ECO_LATE_BUFFER)"
  }
  set late_count 0
  foreach name [set ::env(ECO_LATE_REGISTERS_$::env(ECO_NAME))] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no register $name"
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
      error "ECO: register $name has no clocked clock pin"
    }
    lassign [$inst getLocation] x y
    set leaf [$clock_iterm getNet]
    for {set stage 0} {$stage < $::env(ECO_LATE_STAGES)} {incr stage} {
      set feed [$clock_iterm getNet]
      set buffer [odb::dbInst_create $block $late_master "eco_late_$late_count"]
      set net [odb::dbNet_create $block "eco_late_net_$late_count"]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock_iterm disconnect
      $clock_iterm connect $net
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $feed
        }
      }
      incr late_count
    }
    puts "ECO: $name clocked through $::env(ECO_LATE_STAGES) buffers behind [$leaf getName]"
  }
  puts "ECO: $late_count late clock buffers"
}

# PORT BUFFERS
# An output port driven by anything but a buffer that drives it alone gets a buffer of its own
# beside its pin (flow/scripts/pin_util.tcl).
source $::env(FLOW_SCRIPTS)/pin_util.tcl
pin_util::buffer_output_ports eco

# REPAIR
# The margins are the round's own: the parasitics are the routed layout's.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_design_helper
eco_util::slew_upsizes $::env(ECO_MAX_SLEW) $::env(ECO_SLEW_MARGIN) 3
# The split leaves move some capture clocks: the swaps run again before any buffering.
eco_util::setup_swaps $::env(ECO_SETUP_MARGIN) 6
repair_timing_helper -setup
# The HB delay cells are freed for hold alone. Freed before repair_design on top run 18, they
# became its wire buffers: an HB1xp67 on a 15.6 fF route took 194 ps after routing, which the
# unrouted estimate had not shown.
clock_util::free_delay_cells
repair_timing_helper -hold

# LEGALIZATION
# Only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lrange [dict get $before $name] 0 3] eq [lrange [eco_signature $inst] 0 3]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set dirty [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set signature [eco_signature $inst]
  dict set now $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
    continue
  }
  # A cell of the same outline in the same place opens only the nets that its pins left or joined:
  # a register moved to a split leaf keeps its data wires. Opening every net of such registers
  # opened 23,158 nets at the record (213 leaves split).
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $signature 0 3]} {
    foreach old_net [lindex [dict get $before $name] end] new_net [lindex $signature end] {
      if {$old_net eq $new_net} {
        continue
      }
      foreach net_name [list $old_net $new_net] {
        set net [expr {$net_name eq "-" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set dirty $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name signature} $before {
  if {![dict exists $now $name]} {
    foreach net_name [lindex $signature end] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dirty $net_name $net
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [string match eco_port_net_* [$net getName]]} {
    dict set dirty [$net getName] $net
  }
}
# NEIGHBOURS
# A new or moved cell changes the pin access of the cells beside it in its row. With only the
# changed nets open, detailed routing on record run 9 stopped 13 minutes in with DRT-1231 (a pin
# without access point) on flops beside new hold buffers, whose own nets were untouched. The
# nets of every cell within ECO_NEIGHBOUR_REACH um of a changed cell in its row, and in
# ECO_NEIGHBOUR_ROWS rows above and below it, are opened too. With 1.08 um in the row alone, the
# record's r11s round still stopped three times, each time on another flop beside changed cells.
set reach [expr {int(round($::env(ECO_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron]))}]
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
# Only new cells, and cells with a new outline or place, change their neighbours' pin access.
set changed {}
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set signature [eco_signature $inst]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange $signature 0 3]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $signature} {
    incr reconnected
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set entries {}
  for {set row -$::env(ECO_NEIGHBOUR_ROWS)} {$row <= $::env(ECO_NEIGHBOUR_ROWS)} {incr row} {
    set y [expr {[$box yMin] + $row * $row_height}]
    if {[dict exists $by_row $y]} {
      lappend entries {*}[dict get $by_row $y]
    }
  }
  foreach entry $entries {
    lassign $entry x1 x2 other
    if {$other eq $inst || $x2 < [$box xMin] - $reach || $x1 > [$box xMax] + $reach} {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
puts "ECO: [llength $changed] changed cells, $reconnected cells only reconnected, $neighbours cells beside them"

set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $dirty] changed nets, $destroyed wires removed"

# GLOBAL ROUTING
# Every net keeps its guides. With guides only on the changed nets (top run 16, record run 9), the
# router tore up unchanged nets beside its violations and had no guide to lay them again: the
# top's passes stalled at 188 violations. Detailed routing runs in a session of its own
# (flow/scripts/eco_route.tcl).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_NAME)_placed.sdc
exit
