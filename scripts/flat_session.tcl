proc flat_fail {reason} {
  puts "FLAT RESULT FAIL - $reason"
  exit 1
}

proc flat_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "environment variable $name is not set"
  }
  return $::env($name)
}

# One corner and one mode a session. CHECK_LEVELS lists the top first, then its partitions.
set mode [flat_env CHECK_MODE]
set corner [flat_env CHECK_CORNER]
set levels [flat_env CHECK_LEVELS]
set top [lindex $levels 0]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_libs $flow_home/platforms/asap7/lib/NLDM

# LIBERTY
# Every threshold flavour is read, since a level may use any of them.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set libraries {}
# The kit ships two releases of some files, and the flow reads these.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {family release} $releases {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $kit_libs/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      flat_fail "[llength $found] Liberty files for $family $flavour at $corner"
    }
    lappend libraries [lindex $found 0]
  }
}
# The banks ship a typical view only, which serves every corner with its own derate.
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  if {![file exists $kit_libs/$macro.lib]} {
    flat_fail "macro Liberty $kit_libs/$macro.lib missing"
  }
  lappend libraries $kit_libs/$macro.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    flat_fail "read_liberty $library: $message"
  }
}

# NETLISTS
foreach level $levels {
  set netlist [flat_env CHECK_NETLIST_$level]
  if {![file exists $netlist]} {
    flat_fail "netlist of $level missing: $netlist"
  }
  if {[catch {read_verilog $netlist} message]} {
    flat_fail "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $top} message]} {
  flat_fail "link_design $top: $message"
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  flat_fail "[llength $unlinked] instances without a Liberty cell, first [lindex $unlinked 0]"
}

# PARASITICS
set spef [flat_env CHECK_SPEF_${top}_$corner]
if {![file exists $spef] || [catch {read_spef $spef} message]} {
  flat_fail "parasitics of $top at $corner: [expr {[file exists $spef] ? $message : "missing $spef"}]"
}
set copies 0
foreach level [lrange $levels 1 end] {
  set spef [flat_env CHECK_SPEF_${level}_$corner]
  if {![file exists $spef]} {
    flat_fail "parasitics of $level at $corner missing: $spef"
  }
  set instances [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $instances]} {
    flat_fail "$top holds no instance of $level"
  }
  foreach instance $instances {
    if {[catch {read_spef -path [get_full_name $instance] $spef} message]} {
      flat_fail "read_spef -path [get_full_name $instance] $spef: $message"
    }
    incr copies
  }
}

# CONSTRAINTS
# The SDC counts port budgets from the propagated clock arrival, as after the tree.
set ::clock_tree_built 1
set sdc [flat_env CHECK_SDC_$mode]
if {![file exists $sdc] || [catch {read_sdc $sdc} message]} {
  flat_fail "SDC of mode $mode: [expr {[file exists $sdc] ? $message : "missing $sdc"}]"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a gate whose test enable is held at 1, which would leave
# every gated flop unclocked in shift. So in shift the constant on scan_en is moved from the
# port to the scan flops' own enables, and the gates pass the clock.
if {$mode eq "shift"} {
  set flop_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_enables $pin
    }
  }
  if {![llength $flop_enables]} {
    flat_fail "no scan flop enable found for shift"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_enables
}

# The top's SDC names no bank, so the partitions' derate on their typical-only view is repeated.
set banks [get_lib_cells -quiet */fakeregfile_*]
if {[llength $banks]} {
  set_timing_derate -cell_delay -early 0.90 $banks
  set_timing_derate -cell_delay -late 1.10 $banks
}

# Every register must be clocked and every endpoint constrained, since the slack and the clock
# arrivals below see nothing of the rest.
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
foreach line [split [string trim $unchecked] \n] {
  if {$line ne ""} {
    flat_fail "check_setup: $line"
  }
}

# A driver with no parasitics is allowed only where its net has no load (an unused output or
# a dummy clock load).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flat_fail "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
set loaded {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      flat_fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
}
if {$listed != $unannotated} {
  flat_fail "the parasitic annotation report lists $listed of its $unannotated unannotated drivers"
}
if {[llength $loaded]} {
  flat_fail "[llength $loaded] loaded nets without parasitics, first driven by [lindex $loaded 0]"
}
puts "FLAT LOADED $top $mode $corner: [llength $levels] levels, $copies partition copies, [sta::network_leaf_instance_count] cells, $unannotated drivers of unloaded nets without parasitics"
