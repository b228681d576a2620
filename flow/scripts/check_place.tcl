# The placed design stops the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.

# CONSTRAINTS
# The SDC is read again with its messages captured, since OpenSTA only warns on a pattern that
# matches nothing. Reading it again restores the case analysis, so scan_en is freed once more.
source $::env(FLOW_SCRIPTS)/scan_util.tcl
sta::redirect_string_begin
read_sdc $::env(DESIGN_SDC)
set messages [sta::redirect_string_end]
scan_util::free_scan_enable
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
if {[llength $unmatched]} {
  error "place: constraints that match nothing:\n[join $unmatched \n]"
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints:\n$unconstrained"
}

# MACROS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
check_placement

# SUPPLIES
# Cells added by repair after the grid was built have no supply connection until the grid's
# global connections are applied again.
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "place: $open supply pins on no supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: constraints, endpoints, macros and supplies checked"
