namespace eval pin_util {

  # Ports whose names match any of the patterns, in the order of the patterns.
  proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
        if {$port ni $names} {
          lappend names $port
        }
      }
    }
    if {![llength $names]} {
      error "no ports match $patterns"
    }
    return $names
  }

  # Keeps the pins where place_pins put them, so that the placement steps leave them alone.
  proc fix_all {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
      }
    }
  }

  # Fails when a port has no pin, since a missing constraint would otherwise pass unseen.
  proc check_all_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set placed 0
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
          set placed 1
        }
      }
      if {!$placed} {
        error "port [$bterm getName] has no placed pin"
      }
    }
  }

  # An output port driven by anything but a buffer that drives it alone gets a buffer of its own
  # beside its pin, named after PREFIX. Scan outputs need it, since the chains are stitched after
  # the flow's port buffering; the repair round after routing runs it again.
  proc buffer_output_ports {prefix} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
      [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_left core_bottom core_right core_top
    set buffered_ports 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getITermCount] == 1 && [$net getBTermCount] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
      }
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      set buffer [odb::dbInst_create $block $port_buffer ${prefix}_port_buffer_$name]
      set port_net [odb::dbNet_create $block ${prefix}_port_net_$name]
      $bterm disconnect
      $bterm connect $port_net
      # The port's name moves with the port, so that the old net, which keeps its other loads, is
      # not written out under it (flow/scripts/final_prepare.tcl).
      if {[$net getName] eq [$bterm getName]} {
        $net rename ${prefix}_released_$name
        $port_net rename [$bterm getName]
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $port_net
        }
      }
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $core_left), $core_right - [$port_buffer getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $core_bottom), $core_top - [$port_buffer getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered_ports
      puts "$prefix: buffer for port [$bterm getName]"
    }
    puts "$prefix: $buffered_ports port buffers"
    return $buffered_ports
  }
}
