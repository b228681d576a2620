source $::env(FLOW_SCRIPTS)/macro_util.tcl
source $::env(FLOW_SCRIPTS)/pin_util.tcl

# The drained rows, the context port and the control arrive from the corridor on the west
# edge, within the corridor's span, so that the top's wires run straight into the corridor and
# none has to run along the channels beside lanes 1 and 3. The 1,120 west pins need M4 and M6
# there. The MAC port faces the die's east edge and the replay time its south edge.
lassign [macro_util::die_box] left bottom right top
set corridor [expr {$bottom + $::env(CORRIDOR_CENTER_Y)}]
set reach [expr {$::env(RECORD_PIN_SPAN) / 2.0}]
proc span {from to} {
  return "[format %.3f $from]-[format %.3f $to]"
}

# DRAINED ROWS, CONTROL, SCAN, CLOCK AND CONTEXT ACCESS
set_io_pin_constraint -region left:[span [expr {$corridor - $reach}] [expr {$corridor + $reach}]] \
  -pin_names [pin_util::ports {core_clk core_rst cfg_clock_on scan_en scan_in[*] scan_out[*] sts_busy sts_packet
    sts_record_error drain_valid drain_first drain_last drain_bytes[*] drain_stamp[*] drain_data[*] drain_credit
    ctx_req ctx_write ctx_flow[*] ctx_wdata[*] ctx_ack ctx_rdata[*]}]

# MAC
set_io_pin_constraint -region right:[span [expr {$bottom + 5}] [expr {$top - 5}]] \
  -pin_names [pin_util::ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid mac_tready}]

# REPLAY TIME
set_io_pin_constraint -region bottom:[span [expr {$left + 2}] [expr {$right - 2}]] \
  -pin_names [pin_util::ports {replay_time[*]}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
pin_util::check_all_placed
pin_util::fix_all
