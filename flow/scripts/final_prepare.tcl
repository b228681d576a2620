# PORT NAMES
# A net that carries a port's name but not the port would be written out under that name and
# merge with the port's own net wherever a netlist is read by names. In record run 7 the chain's
# second stitch left scan_out[1]'s name on the old chain end's functional net, and the written
# netlist joined it to the new chain end. Such a net is renamed here, before the final database
# and netlist are written.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "released_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    $net rename $name
    puts "final: net [$bterm getName] does not carry its port and is now $name"
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# INSTANCE NAMES
# A Verilog module can't hold a net and an instance of one name, and lane run 2's bank clock feeds
# had both. Such a net takes the suffix _net.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    set name "[$net getName]_net"
    puts "final: net [$net getName] shares its name with an instance and is now $name"
    $net rename $name
    incr renamed
  }
}
puts "final: $renamed nets renamed after instances"

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, and the final report's drop analysis then stops
# (PSM-0021). The top's mesh runs on them, so they take the values of the platform's extraction
# rules, in ohms a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
