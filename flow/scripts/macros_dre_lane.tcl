source $::env(FLOW_SCRIPTS)/macro_util.tcl

# BANKS BY BUFFER
# Each bank is named by its buffer and its bank index. The index that takes two values is the
# buffer and the one that takes eight is the bank.
set banks [macro_util::find_macros fakeregfile_64x64]
if {[llength $banks] != 16} {
  error "dre_lane: expected 16 banks, found [llength $banks]"
}
lassign [macro_util::index_roles $banks 2 8] buffer_of bank_of

# GEOMETRY
# Each buffer is four columns of two banks. Buffer 0 stands in the north-west corner with its
# pins facing east, buffer 1 in the north-east corner with its pins facing west, and the copy
# engine sits between them. Every column has a channel on its pin side for pin access and the
# hold buffers of the bank inputs.
lassign [macro_util::core_box] core_left core_bottom core_right core_top
set channel 6.048
set width [macro_util::master_width [lindex $banks 0]]
set height [macro_util::stack_pitch [macro_util::master_height [lindex $banks 0]]]

foreach bank $banks {
  set buffer [dict get $buffer_of $bank]
  set index [dict get $bank_of $bank]
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set y [expr {$core_top - ($row + 1) * $height}]
  if {$buffer == 0} {
    set x [expr {$core_left + $column * ($width + $channel)}]
    set orientation MY
  } else {
    set x [expr {$core_right - $width - $column * ($width + $channel)}]
    set orientation R0
  }
  macro_util::place $bank $x $y $orientation
}
