# BANK INPUT HOLD
# Detailed routing takes 16 to 18 ps off the hold slack that global routing estimates at the
# banks' inputs (record run 11 at FF: -5.9 ps on r11s's routed extraction and -8.1 ps at sign-off
# on r11m, at the release banks' write addresses), and delay cells added after detailed routing
# could not be routed there. The banks' inputs are therefore repaired to BANK_HOLD_MARGIN ps here,
# through a hold uncertainty on the banks' clock pins that is removed before the SDC is written.
set bank_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] \
  -filter "name == wclk || name == rclk"]
if {[llength $bank_clock_pins] == 0} {
  error "grt_bank_hold: no bank clock pins found"
}
set extra [expr {$::env(BANK_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]

proc bank_hold_worst {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -sort_by_slack \
                  -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
                         -filter "direction == input"]] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set_clock_uncertainty -hold $extra $bank_clock_pins
puts "grt_bank_hold: worst hold at the bank inputs [format %.1f [bank_hold_worst]] ps with $::env(BANK_HOLD_MARGIN) ps asked of [llength $bank_clock_pins] clock pins"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_bank_hold.rpt
estimate_parasitics -global_routing
puts "grt_bank_hold: after repair [format %.1f [bank_hold_worst]] ps"
unset_clock_uncertainty -hold $bank_clock_pins

write_guides $::env(RESULTS_DIR)/route.guide
