source $::env(FLOW_SCRIPTS)/macro_util.tcl
source $::env(FLOW_SCRIPTS)/pin_util.tcl

# Data flows west to east along the corridor: the DMA enters on the west edge level with the
# corridor, with the clock and reset at its centre, and the MAC leaves on the east edge along the
# record strip. The replay time enters on the south edge under the record strip, the register
# port west of it at the channel between lane 3 and the record, and scan on the west edge just
# south of the corridor.
lassign [macro_util::die_box] left bottom right top
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set lane [[ord::get_db] findMaster dre_lane]
set lane_width [macro_util::microns [$lane getWidth]]
set lane_height [macro_util::microns [$lane getHeight]]
set record_width [macro_util::microns [[[ord::get_db] findMaster dre_record] getWidth]]
set corridor_bottom [expr {$bottom + $margin + $lane_height}]
set corridor_top [expr {$corridor_bottom + $::env(CORRIDOR_HEIGHT)}]
set corridor_middle [expr {($corridor_bottom + $corridor_top) / 2}]
set record_left [expr {$right - $margin - $record_width}]
proc span {from to} {
  return "[format %.3f $from]-[format %.3f $to]"
}

# DMA
set_io_pin_constraint -region left:[span $corridor_bottom [expr {$corridor_middle - 3}]] \
  -pin_names [pin_util::ports {dma_tdata[*]}]
set_io_pin_constraint -region left:[span [expr {$corridor_middle + 3}] $corridor_top] \
  -pin_names [pin_util::ports {dma_tkeep[*] dma_tlast dma_tdest[*] dma_tvalid dma_tready dma_lane_ready[*]}]

# CLOCK AND RESET
set_io_pin_constraint -region left:[span [expr {$corridor_middle - 3}] [expr {$corridor_middle + 3}]] \
  -pin_names [pin_util::ports {core_clk core_rst_n}]

# MAC
# Each MAC port stands level with the record's pin of the same name, so that its buffer sits in
# the rows east of the strip and no wire has to run along the strip. The record's origin is the
# one that flow/scripts/macros_dre_top.tcl gives it, and each port takes its pin's layer.
set record_master [[ord::get_db] findMaster dre_record]
set record_bottom [expr {$bottom + $margin + 2.16}]
# M6 TRACKS
# The record's M6 pins stand on its own M6 tracks. Its origin, 6.48 um up, is no whole number of
# the 0.064 um pitch, which put those tracks 0.016 um off the top's, and detailed routing found no
# path into the pins. The top's M6 tracks move onto the record's.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [[ord::get_db_block] findTrackGrid $m6]
lassign [$m6_grid getGridPatternX 0] m6_x_origin m6_x_count m6_x_step
lassign [$m6_grid getGridPatternY 0] m6_y_origin m6_y_count m6_y_step
set m6_y_origin [expr {([macro_util::dbu $record_bottom] + $m6_y_origin) % $m6_y_step}]
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset [macro_util::microns $m6_x_origin] -x_pitch [macro_util::microns $m6_x_step] \
  -y_offset [macro_util::microns $m6_y_origin] -y_pitch [macro_util::microns $m6_y_step]
puts [format "pins: M6 tracks from %.3f um every %.3f um" [macro_util::microns $m6_y_origin] \
  [macro_util::microns $m6_y_step]]

foreach name [pin_util::ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid mac_tready}] {
  set box [lindex [[lindex [[$record_master findMTerm $name] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {$record_bottom + ([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set height [expr {double([$box getDY]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  place_pin -pin_name $name -layer $layer -location [list $right $y] -pin_size [list 0.096 $height] \
    -force_to_die_boundary
}

# REPLAY TIME
set_io_pin_constraint -region bottom:[span [expr {$record_left + 2}] [expr {$right - 2}]] \
  -pin_names [pin_util::ports {replay_time[*]}]

# REGISTER PORT
# The register file stands at the east end of the corridor, beside the record, and its port
# registers beside it. With the port under the channel between lanes 2 and 3 (top run 17), its
# inputs ran 213 um along the south margin under lane 3 on M2, the only way east below the lanes,
# and reached 766 ps of slew at the slow corner. The port now ends at the channel between lane 3
# and the record, whose wires lead north to the register file.
set_io_pin_constraint -region bottom:[span [expr {$record_left - 40}] [expr {$record_left - 1}]] \
  -pin_names [pin_util::ports {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

# SCAN
# The chains start and end in the corridor. From the south edge under lane 2 (top run 17), each
# scan wire crossed the lane on M7 and then ran along the corridor, 250 um and more without a
# place for a buffer on the first 125 um; a trial left 8 of them over the slew limit.
set_io_pin_constraint -region left:[span [expr {$corridor_bottom - 24}] [expr {$corridor_bottom - 2}]] \
  -pin_names [pin_util::ports {scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
pin_util::check_all_placed
pin_util::fix_all
