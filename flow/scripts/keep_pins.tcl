source $::env(FLOW_SCRIPTS)/pin_util.tcl

# The floorplan has placed every pin by interface and fixed it. The stock pin step would place
# them again, and it stops on a design whose pins are all fixed, so it is turned off here.
pin_util::check_all_placed
rename place_pins stock_place_pins
proc place_pins {args} {
  puts "pins: kept as the floorplan placed them"
}
