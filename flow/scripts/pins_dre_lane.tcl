source $::env(FLOW_SCRIPTS)/macro_util.tcl
source $::env(FLOW_SCRIPTS)/pin_util.tcl

# Every pin is on the south edge, which faces the corridor (lanes 2 and 3 are placed mirrored).
# The dispatcher input takes the west part, where the DMA bus arrives, and the drain the east
# part, toward the record partition. Control and scan sit between them with the clock.
set width [lindex [macro_util::die_box] 2]
set middle [expr {$width / 2}]

# DISPATCHER INPUT
set_io_pin_constraint -region bottom:0-[expr {$middle - 8}] \
  -pin_names [pin_util::ports {in_valid in_last in_keep[*] in_data[*]}]

# CONTROL, SCAN AND CLOCK
set_io_pin_constraint -region bottom:[expr {$middle - 8}]-[expr {$middle + 8}] \
  -pin_names [pin_util::ports {core_clk core_rst cfg_clock_on scan_en scan_in[*] scan_out[*] in_pop sts_busy drain_read drain_free}]

# DRAIN
set_io_pin_constraint -region bottom:[expr {$middle + 8}]-$width \
  -pin_names [pin_util::ports {drain_valid drain_offer drain_offer_status[*] drain_offer_length[*] drain_offer_seq[*] drain_offer_stamp[*] drain_data[*]}]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
pin_util::check_all_placed
pin_util::fix_all
