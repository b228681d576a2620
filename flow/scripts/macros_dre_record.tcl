source $::env(FLOW_SCRIPTS)/macro_util.tcl

lassign [macro_util::core_box] core_left core_bottom core_right core_top
set corridor [expr {[lindex [macro_util::die_box] 1] + $::env(CORRIDOR_CENTER_Y)}]

# RELEASE BUFFER
# Eight banks in one column along the east side with their pins facing west, centred on the
# corridor. A strip between them and the east edge holds the MAC output flops.
set banks [macro_util::find_macros fakeregfile_64x64]
if {[llength $banks] != 8} {
  error "dre_record: expected 8 release banks, found [llength $banks]"
}
set width [macro_util::master_width [lindex $banks 0]]
set height [macro_util::stack_pitch [macro_util::master_height [lindex $banks 0]]]
set strip $::env(RECORD_EAST_STRIP)
set x [expr {$core_right - $strip - $width}]
set bottom [expr {max($core_bottom, min($corridor - 4 * $height, $core_top - 8 * $height))}]
foreach bank $banks {
  set position [macro_util::rank $bank $banks]
  macro_util::place $bank $x [expr {$bottom + $position * $height}] R0
}

# CONTEXTS
# Four quarters in one column near the west side, with their pins facing east: two below the
# corridor line and two above it, RECORD_CONTEXT_GAP apart. The west pins enter through the gap,
# where no macro blocks M1 to M4, and the input flops of the drain and context ports stand there.
# A strip between the quarters and the west edge carries the wires that run along the column.
set quarters [macro_util::find_macros fakeregfile_128x64]
if {[llength $quarters] != 4} {
  error "dre_record: expected 4 context quarters, found [llength $quarters]"
}
set height [macro_util::stack_pitch [macro_util::master_height [lindex $quarters 0]]]
set gap [macro_util::stack_pitch $::env(RECORD_CONTEXT_GAP)]
set x [expr {$core_left + $::env(RECORD_WEST_STRIP)}]
set bottom [expr {$corridor - $gap / 2.0 - 2 * $height}]
if {$bottom < $core_bottom || $bottom + 4 * $height + $gap > $core_top} {
  error "dre_record: context column with a gap of $gap um does not fit the core"
}
foreach quarter $quarters {
  set position [macro_util::rank $quarter $quarters]
  set y [expr {$bottom + $position * $height + ($position >= 2 ? $gap : 0)}]
  macro_util::place $quarter $x $y MY
}

# PIN CHANNELS
# Each column shares its write and read buses among its macros, so those nets run the column's
# height along its pin edge, where the macros and their straps leave no vertical track. Soft
# blockages there keep global placement's cells out of a RECORD_PIN_CHANNEL strip, while its
# rows keep their taps.
set channel $::env(RECORD_PIN_CHANNEL)
foreach column [list $banks $quarters] side {left right} {
  set first [[lindex $column 0] getBBox]
  set last [[lindex $column end] getBBox]
  if {$side eq "left"} {
    set x2 [$first xMin]
    set x1 [expr {$x2 - [macro_util::dbu $channel]}]
  } else {
    set x1 [$first xMax]
    set x2 [expr {$x1 + [macro_util::dbu $channel]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$first yMin] $x2 [$last yMax]]
  $blockage setSoft
  puts [format "channel %.3f to %.3f" [macro_util::microns $x1] [macro_util::microns $x2]]
}
