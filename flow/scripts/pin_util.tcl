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
}
