namespace eval scan_util {

  # The flow times the shift paths at the functional clock with scan_en left free, so that they
  # get hold repair. scan_en itself changes only between shift and capture at the 10 ns shift
  # clock, so the flow drops its setup checks. Sign-off holds it by case analysis in each mode.
  proc free_scan_enable {} {
    set port [get_ports $::env(SCAN_ENABLE_PORT)]
    unset_case_analysis $port
    set_false_path -setup -from $port
  }

  proc block {} {
    return [ord::get_db_block]
  }

  # The net on a port, created when the netlist left the port unconnected.
  proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $name]
      $bterm connect $net
    }
    return $net
  }

  # The net on an instance output, created when nothing reads it yet.
  proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$inst getName]_$pin_name"]
      $pin connect $net
    }
    return $net
  }

  proc reconnect {pin net} {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }

  proc excluded {inst} {
    if {![info exists ::env(SCAN_EXCLUDE)]} {
      return 0
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
    }
    return 0
  }

  # Swaps an instance to a master with more pins. dbInst swapMaster needs equal pin lists, so
  # the instance is built again under its own name, in its own place, with its connections.
  proc replace_master {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan: no master $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$pin getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $master $name]
    foreach {pin_name net} $connections {
      [$flop findITerm $pin_name] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orientation
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    return $flop
  }

  # Tie cells whose output no longer reaches anything.
  proc remove_idle_ties {} {
    set removed 0
    foreach inst [[block] getInsts] {
      if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
      }
      set idle 1
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND} && [$pin isOutputSignal]} {
          set net [$pin getNet]
          if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
            set idle 0
          }
        }
      }
      if {$idle} {
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && [$pin isOutputSignal]} {
            $pin disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "scan: $removed idle tie cells removed"
  }

  # The clock port that reaches a flop through clock gates, buffers and inverters.
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set next NULL
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
          set next [$pin getNet]
        }
      }
      set net $next
    }
    error "scan: no clock port reaches [$inst getName]"
  }

  proc dbu_of {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
  }

  # Moves an output port from the net that drives it now (the RTL's tie) onto a chain's last net.
  proc drive_port {name net} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    set old [$bterm getNet]

    # Once placement has buffered the port, the chain moves onto the buffer's input instead,
    # where that buffer drives the port alone. A buffer that repair put on the old chain end's
    # functional net also drives logic, which must keep its signal.
    if {$old ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 1} {
      foreach pin [$old getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              reconnect $input $net
              return
            }
          }
        }
      }
    }

    if {$old ne "NULL"} {
      $bterm disconnect
      # A net keeps the name of the port it carried. Left on the old chain end's functional
      # loads, that name would merge them with the new chain end wherever the netlist is written
      # out by names, as it did in record run 7.
      if {[$old getName] eq $name && ([$old getITermCount] > 0 || [$old getBTermCount] > 0)} {
        $old rename "scan_released_[regsub -all {[^A-Za-z0-9_]} $name _]"
      }
      if {[$old getITermCount] == 1 && [$old getBTermCount] == 0} {
        foreach pin [$old getITerms] {
          set inst [$pin getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            $pin disconnect
          }
        }
      }
      if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net
  }
}
