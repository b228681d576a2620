# Detailed routing of an ECO round (flow/scripts/eco.tcl) in a session of its own. A pin that the
# router finds no access to (DRT-1231) on a net that the round did not open has the wires of its
# cell's nets removed; the database is written back and the session fails, so that make runs it
# again. On lane run 3 a second routing in the same session carried the first one's 7,631
# violations through 64 passes unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NAME)_placed.odb $::env(ECO_NAME)_placed.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
remove_fillers

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$route_args} message]} {
  if {![regexp {DRT-1231} $message]} {
    error "ECO: detailed routing failed: $message"
  }
  # The error names no pin; the log that the flow's run target writes does.
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file exists $log_file]} {
    error "ECO: DRT-1231, and no log at $log_file to name its pin"
  }
  set channel [open $log_file]
  set log_text [read $channel]
  close $channel
  set opened 0
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
      }
    }
  }
  if {$opened == 0} {
    error "ECO: DRT-1231 on no pin that $log_file names"
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_placed.odb
  puts "ECO: routing stopped with DRT-1231; $opened more nets opened, run it again"
  exit 1
}

# A bounded run can end with violations: they fail the round.
set channel [open $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0 || ![design_is_routed]} {
  error "ECO: $violations routing violations left, or unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
file copy -force $::env(RESULTS_DIR)/$::env(ECO_NAME).odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc $::env(RESULTS_DIR)/5_route.sdc
exit
