namespace eval clock_util {
  # Inserted into the names of split_leaves' copies and repeaters, so that a later round (the ECO's
  # "eco") adds no name that the tree stage already gave.
  variable split_tag ""

  proc block {} {
    return [ord::get_db_block]
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
  }

  # Clock pins of the SRAM banks, as {instance pin net} lists. A hardened partition is a block
  # master too, but it is clocked by the top's tree and stays on it.
  proc bank_clock_pins {} {
    set found {}
    foreach inst [[block] getInsts] {
      if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [sta::is_clock $pin]} {
          lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        }
      }
    }
    return $found
  }

  proc iterm {inst_name pin_name} {
    set inst [[block] findInst $inst_name]
    return [$inst findITerm $pin_name]
  }

  # Takes the banks off their clock nets, so that the tree builder neither puts them on its
  # macro tree nor balances the registers against them.
  proc detach_banks {} {
    set pins [bank_clock_pins]
    foreach entry $pins {
      lassign $entry inst_name pin_name net_name
      [iterm $inst_name $pin_name] disconnect
    }
    puts "clock_util: detached [llength $pins] bank clock pins"
    return $pins
  }

  # Latest arrival of a rising clock edge at a timing pin, over the loaded corners.
  proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    return $latest
  }

  # The tree stages time on placement's estimates. The ECO round sets estimate to 0: it times on
  # the routed layout's extraction, which an estimate would replace (and repair_design then stops
  # with EST-0104).
  variable estimate 1
  proc update_arrivals {} {
    variable estimate
    if {$estimate} {
      estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
  }

  # The net of a driven clock net, with the buffers below it, as {net driver_pin x y}: every
  # one of them carries the same gated clock.
  proc tree_nets {net_name} {
    set found {}
    set queue [list $net_name]
    while {[llength $queue] > 0} {
      set queue [lassign $queue name]
      set net [[block] findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      # A net driven from a port is not listed, but the nets below it are.
      if {$driver ne ""} {
        set location [$driver getAvgXY]
        set driver_pin [pin_of $driver]
        lappend found [list $name $driver_pin [microns [lindex $location 1]] [microns [lindex $location 2]]]
      } elseif {[llength [$net getBTerms]] == 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [[$output getNet] getName]
          }
        }
      }
    }
    return $found
  }

  # Mean late clock arrival at the registers that launch into one bank.
  proc launch_arrival {inst_name} {
    set inputs {}
    foreach pin [get_pins "$inst_name/*"] {
      if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
        lappend inputs $pin
      }
    }
    set starts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![catch {sta::is_clock $start} clocked] && $clocked} {
        lappend starts $start
      }
    }
    return [mean_arrival $starts]
  }

  proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }

  proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
      set time [arrival $pin]
      if {$time ne ""} {
        set total [expr {$total + $time}]
        incr count
      }
    }
    if {$count == 0} {
      return ""
    }
    return [expr {$total / $count}]
  }

  # The tree net nearest in arrival to the target, among those whose driver lies within reach
  # of the pin when there are any.
  # With step_um set, a candidate's arrival counts step_s for each repeater that a feed from its
  # driver to the pin would take (clock_util::feed_repeaters).
  proc nearest_net {candidates target iterm reach {taken {}} {per_net 1000000} {step_um 0} {step_s 0}} {
    set location [$iterm getAvgXY]
    set x [microns [lindex $location 1]]
    set y [microns [lindex $location 2]]
    set best ""
    set best_cost 0
    foreach candidate $candidates {
      lassign $candidate name driver_pin driver_x driver_y
      # A leaf net that balancing emptied is gone.
      if {[[block] findNet $name] eq "NULL"} {
        continue
      }
      set time [arrival $driver_pin]
      if {$time eq ""} {
        continue
      }
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      set time [expr {$time + [repeaters $distance $step_um] * $step_s}]
      set cost [expr {abs($time - $target) + ($distance > $reach ? 1.0e-9 : 0.0)}]
      if {[dict exists $taken $name] && [dict get $taken $name] >= $per_net} {
        set cost [expr {$cost + 1.0e-8}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    return $best
  }

  # Repeaters that repeat_path puts on a path of distance_um at one each step_um.
  proc repeaters {distance_um step_um} {
    if {$step_um <= 0 || $distance_um <= $step_um} {
      return 0
    }
    return [expr {int(ceil(double($distance_um) / $step_um)) - 1}]
  }

  # A clock buffer of its own for one bank, placed at the bank's clock pins. A bank's two clock
  # pins load a leaf net with 50 fF, which would slow every register on it.
  proc bank_buffer {inst_name pins index} {
    set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
    set buffer [odb::dbInst_create [block] $master "bank_clock_buffer_$index"]
    set net [odb::dbNet_create [block] "bank_clock_$index"]
    $net setSigType CLOCK
    set location [[iterm $inst_name [lindex $pins 0]] getAvgXY]
    set x [lindex $location 1]
    if {[env_var_exists_and_non_empty BANK_CLOCK_STRAP_NET]} {
      set x [expr {[strap_x $::env(BANK_CLOCK_STRAP_NET) M5 $x [lindex $location 2]] - [$master getWidth] / 2}]
    }
    $buffer setLocation $x [lindex $location 2]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $pins {
      [iterm $inst_name $pin] connect $net
    }
    return $buffer
  }

  # The centre x of the strap of a supply net on a layer nearest to (x, y), among those that
  # span y. A bank buffer drives a bank's clock pins at the full clock rate and draws the most
  # current of any cell near the bank: in record run 12 the worst static drop on VSS (0.501%
  # against 0.5%) stood at one, in the banks' pin channel, whose rails reach a core M5 strap only
  # every 5.4 um. Standing on the strap, it takes its current straight down the strap's vias.
  proc strap_x {net_name layer_name x y} {
    # No cell stands on a macro or in its halo of rows: BANK_CLOCK_STRAP_CLEARANCE (um) is the
    # halo and half a buffer's width.
    set dbu [[block] getDbUnitsPerMicron]
    set halo [expr {int($::env(BANK_CLOCK_STRAP_CLEARANCE) * $dbu)}]
    set blocked {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin] [$box yMax]]
      }
    }
    set best ""
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$wire getDY] <= [$wire getDX] || $y < [$wire yMin] || $y > [$wire yMax]} {
          continue
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set free 1
        foreach box $blocked {
          lassign $box x1 x2 y1 y2
          if {$centre > $x1 && $centre < $x2 && $y >= $y1 && $y <= $y2} {
            set free 0
          }
        }
        if {!$free} {
          continue
        }
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
    }
    if {$best eq ""} {
      error "clock_util: no $layer_name strap of $net_name spans y [microns $y]"
    }
    return $best
  }

  proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    error "clock_util: [$inst getName] has no input"
  }

  # Earliest clock arrival among the registers that capture a bank's read data.
  proc capture_arrival {inst_name} {
    set outputs {}
    foreach pin [get_pins "$inst_name/*"] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set clocks {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
        if {![catch {sta::is_clock $pin} clocked] && $clocked} {
          dict set clocks [get_full_name $pin] $pin
        }
      }
    }
    set earliest ""
    foreach pin [dict values $clocks] {
      set time [arrival $pin]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    return $earliest
  }

  # A feed buffer for one bank, to be placed at the driver of the tree net that it hangs on, so
  # that the long wire to the bank hangs on the feed and not on the tree net.
  proc bank_feed {buffer index} {
    set master [[ord::get_db] findMaster $::env(BANK_CLOCK_FEED)]
    set feed [odb::dbInst_create [block] $master "bank_clock_feed_$index"]
    set net [odb::dbNet_create [block] "bank_clock_feed_${index}_net"]
    $net setSigType CLOCK
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    [input_iterm $buffer] connect $net
    return $feed
  }

  # Repeaters on a bank's feed wire, one each BANK_CLOCK_FEED_STEP um along the path from the
  # feed to the bank buffer, of the feed's own type. Routed, lane run 2's unrepeated feeds of 100
  # to 146 um gave their bank buffers up to 86 ps of delay and clocked the banks about 40 ps later
  # than the tree stage had planned. Repeaters of an earlier pass are removed first.
  proc feed_repeaters {feed buffer index} {
    set old {}
    set old_nets {}
    foreach inst [[block] getInsts] {
      if {[string match "bank_clock_repeat_${index}_*" [$inst getName]]} {
        lappend old $inst
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend old_nets $out
        }
      }
    }
    set input [input_iterm $buffer]
    $input disconnect
    foreach inst $old {
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }
    set feed_net [[$feed getFirstOutput] getNet]
    lassign [$feed getLocation] x0 y0
    lassign [$buffer getLocation] x1 y1
    set net [repeat_path $feed_net $x0 $y0 $x1 $y1 $::env(BANK_CLOCK_FEED) \
      $::env(BANK_CLOCK_FEED_STEP) "bank_clock_repeat_$index"]
    $input connect $net
  }

  # Hangs each bank, through its own buffer, on the net of its old clock's tree whose arrival is
  # nearest to the lead before the registers that drive the bank. The first pass guesses the
  # buffer's delay, the second uses the delay that the first one gives.
  #
  # With BANK_CLOCK_FEED set, the lead counts from the earlier of the mean arrival at the
  # registers that drive the bank and the earliest at those that capture its read data. Each bank
  # buffer is then fed by a buffer of that type at the driver of its tree net, the delay counts
  # from that driver, wire included, and a third pass corrects for the nets that the second picks.
  proc hang_banks {pins lead_ps reach per_net} {
    if {[llength $pins] == 0} {
      return
    }
    set feeds [env_var_exists_and_non_empty BANK_CLOCK_FEED]
    update_arrivals
    set banks {}
    foreach entry $pins {
      lassign $entry inst_name pin_name net_name
      dict lappend banks $inst_name $pin_name
      dict set roots $inst_name $net_name
    }

    set candidates {}
    foreach root [lsort -unique [dict values $roots]] {
      # Not on a port register chain (balance_ports): its BUFx2 drivers are sized for one clock
      # pin, and on record run 13's tree stage a bank hung there stood 113 ps behind its registers.
      set nets {}
      foreach entry [tree_nets $root] {
        if {![string match port_clock_* [lindex $entry 0]]} {
          lappend nets $entry
        }
      }
      dict set candidates $root $nets
    }

    set index 0
    set buffers {}
    dict for {inst_name bank_pins} $banks {
      set launch [launch_arrival $inst_name]
      if {$launch eq ""} {
        error "clock_util: no launching register found for $inst_name"
      }
      set reference $launch
      set buffer [bank_buffer $inst_name $bank_pins $index]
      set head $buffer
      if {$feeds} {
        set capture [capture_arrival $inst_name]
        if {$capture eq ""} {
          error "clock_util: no capturing register found for $inst_name"
        }
        set reference [expr {min($launch, $capture)}]
        puts [format "clock_util: %s launched at %.1f ps, captured at %.1f ps" \
          $inst_name [expr {$launch * 1e12}] [expr {$capture * 1e12}]]
        set head [bank_feed $buffer $index]
      }
      lappend buffers [list $inst_name [lindex $bank_pins 0] $head $reference [dict get $roots $inst_name] 30e-12]
      incr index
    }

    # With repeaters on the feeds, the delay that a pass measures is split into a fixed part and
    # one step for each repeater, so that a net at another distance is judged by its own count.
    # The step is guessed at 30 ps and then measured as the mean over the repeaters.
    set step_um [expr {$feeds && [env_var_exists_and_non_empty BANK_CLOCK_FEED_STEP] ?
                       $::env(BANK_CLOCK_FEED_STEP) : 0}]
    set step_s 30e-12
    # With repeaters, a bank's pick can move between nets at different distances from pass to
    # pass, and the fixed part measured on one net misjudges another by up to a step: at the tree
    # stage of lane run 3, after three passes, one bank stood 6 ps ahead against 60. Five passes
    # are run, and a last one hangs each bank on the net that came nearest to its lead in any.
    set passes [expr {$feeds ? ($step_um > 0 ? {1 2 3 4 5 best} : {1 2 3}) : {1 2}}]
    set seen [dict create]
    foreach pass $passes {
      set taken {}
      set hung {}
      foreach entry $buffers {
        lassign $entry inst_name pin_name head reference root delay
        set input [input_iterm $head]
        set target [expr {$reference - $lead_ps * 1e-12 - $delay}]
        if {$pass eq "best"} {
          set name [lindex [lsort -real -index 0 [dict get $seen $inst_name]] 0 1]
        } else {
          set name [nearest_net [dict get $candidates $root] $target [iterm $inst_name $pin_name] $reach $taken \
            $per_net $step_um $step_s]
        }
        dict incr taken $name
        $input disconnect
        $input connect [[block] findNet $name]
        if {$feeds} {
          foreach candidate [dict get $candidates $root] {
            lassign $candidate candidate_name driver_pin driver_x driver_y
            if {$candidate_name eq $name} {
              set dbu [[block] getDbUnitsPerMicron]
              $head setLocation [expr {int($driver_x * $dbu)}] [expr {int($driver_y * $dbu)}]
              $head setPlacementStatus PLACED
            }
          }
          if {[env_var_exists_and_non_empty BANK_CLOCK_FEED_STEP]} {
            feed_repeaters $head [[block] findInst "bank_clock_buffer_[string range [$head getName] 16 end]"] \
              [string range [$head getName] 16 end]
          }
        }
        lappend hung [list $inst_name $pin_name $head $reference $root $name]
      }
      update_arrivals
      if {$step_um > 0} {
        set total 0.0
        set count 0
        foreach inst [[block] getInsts] {
          if {[string match "bank_clock_repeat_*" [$inst getName]]} {
            set out [arrival [pin_of [$inst getFirstOutput]]]
            set in [arrival [pin_of [net_driver [[input_iterm $inst] getNet]]]]
            if {$out ne "" && $in ne ""} {
              set total [expr {$total + $out - $in}]
              incr count
            }
          }
        }
        if {$count > 0} {
          set step_s [expr {$total / $count}]
        }
        puts [format "clock_util: pass %s, %d feed repeaters, %.1f ps a step" $pass $count [expr {$step_s * 1e12}]]
      }
      set buffers {}
      foreach entry $hung {
        lassign $entry inst_name pin_name head reference root name
        set bank_arrival [arrival [pin_of [iterm $inst_name $pin_name]]]
        if {$feeds} {
          set start [arrival [pin_of [net_driver [[block] findNet $name]]]]
        } else {
          set start [arrival [pin_of [input_iterm $head]]]
        }
        set delay [expr {$bank_arrival - $start}]
        if {$step_um > 0} {
          set count 0
          foreach inst [[block] getInsts] {
            if {[string match "bank_clock_repeat_[string range [$head getName] 16 end]_*" [$inst getName]]} {
              incr count
            }
          }
          set delay [expr {$delay - $count * $step_s}]
        }
        lappend buffers [list $inst_name $pin_name $head $reference $root $delay]
        dict lappend seen $inst_name [list [expr {abs($reference - $bank_arrival - $lead_ps * 1e-12)}] $name]
        if {$pass eq [lindex $passes end]} {
          puts [format "clock_util: %s on %s, %.1f ps ahead of its reference registers" \
            $inst_name $name [expr {($reference - $bank_arrival) * 1e12}]]
        }
      }
    }
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    error "clock_util: [$net getName] has no driver"
  }

  # Buffers that placement's repair put on a clock net before the tree exists. The tree builder
  # would keep them as a chain ahead of its root.
  proc remove_clock_buffers {port_name} {
    set bterm [[block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return
    }
    set removed 0
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
          continue
        }
        set output [$inst getFirstOutput]
        set output_net [$output getNet]
        foreach load [$output_net getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        lappend queue $net
        break
      }
    }
    puts "clock_util: removed $removed buffers from $port_name"
  }

  # GATE CLONES
  # A synthesized clock gate whose registers spread wider than span_um, or number more than
  # max_sinks, is copied. Its registers are cut into groups by halving the longer side of their box
  # at the median until each group fits both bounds; the first group stays on the gate, and each
  # further group gets a copy of the gate with the same clock, enable and test enable, at the
  # middle of its group. The tree builder then builds each group's subtree where its registers
  # lie, and balances the copies as sinks of the tree above. The root gates of the clock gate
  # wrapper (u_icg) and gates that drive anything but registers are left alone. Returns the
  # number of copies.
  proc sink_groups {sinks span max_sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign $sink iterm x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width <= $span && $height <= $span} {
      return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $max_sinks] \
      [sink_groups [lrange $sorted $half end] $span $max_sinks]]
  }

  # Where several gates' groups share a middle (the record's twelve row gates clock interleaved
  # registers, so their groups coincide), the gates and copies would stand side by side with
  # their root buffers and non-default root wires: record run 11 left twelve to 33 gates within
  # 3 um of each other, and detailed routing's last violations stood there. With slot_um above 0,
  # each gate or copy takes the free slot of a slot_um grid nearest its group's middle (slots of
  # slot_um by half of it, searched in rings), so no two share one.
  proc take_slot {slots_name x y pitch_x pitch_y} {
    upvar $slots_name slots
    set core [[block] getCoreArea]
    set cx [expr {round(double($x) / $pitch_x)}]
    set cy [expr {round(double($y) / $pitch_y)}]
    for {set ring 0} {$ring < 50} {incr ring} {
      set best {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring || [info exists slots([expr {$cx + $dx}],[expr {$cy + $dy}])]} {
            continue
          }
          set sx [expr {($cx + $dx) * $pitch_x}]
          set sy [expr {($cy + $dy) * $pitch_y}]
          if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} {
            continue
          }
          set d [expr {hypot($sx - $x, $sy - $y)}]
          if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d [expr {$cx + $dx}] [expr {$cy + $dy}] $sx $sy]
          }
        }
      }
      if {$best ne {}} {
        lassign $best d sx_index sy_index sx sy
        set slots($sx_index,$sy_index) 1
        return [list $sx $sy]
      }
    }
    error "clock_util: no free slot near $x $y"
  }

  proc clone_gates {span_um max_sinks {slot_um 0}} {
    set ::clock_gate_slotted {}
    set dbu [[block] getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set pitch_x [expr {round($slot_um * $dbu)}]
    set pitch_y [expr {round($slot_um * $dbu / 2.0)}]
    array set slots {}
    set gates {}
    foreach inst [[block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_icg [$inst getName]]} {
        lappend gates $inst
      }
    }
    set copies 0
    set cloned 0
    foreach gate $gates {
      set output [$gate findITerm GCLK]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      set registers_only 1
      foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
          set registers_only 0
          break
        }
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {!$registers_only || [llength $sinks] == 0} {
        continue
      }
      set groups [sink_groups $sinks $span $max_sinks]
      if {[llength $groups] < 2} {
        continue
      }
      incr cloned
      set index 0
      foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
          set x [expr {$x + [lindex $sink 1]}]
          set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$pitch_x > 0} {
          lassign [take_slot slots $x $y $pitch_x $pitch_y] x y
          lappend ::clock_gate_slotted [expr {$index == 0 ? [$gate getName] : "[$gate getName]_clone_$index"}]
        }
        if {$index == 0} {
          $gate setLocation $x $y
          $gate setPlacementStatus PLACED
        } else {
          set name "[$gate getName]_clone_$index"
          set copy [odb::dbInst_create [block] [$gate getMaster] $name]
          foreach iterm [$gate getITerms] {
            set pin_net [$iterm getNet]
            if {$iterm ne $output && $pin_net ne "NULL" && [$iterm isInputSignal]} {
              [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
            }
          }
          set copy_net [odb::dbNet_create [block] "${name}_gclk"]
          $copy_net setSigType CLOCK
          [$copy findITerm GCLK] connect $copy_net
          foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
          }
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
          incr copies
        }
        incr index
      }
    }
    puts "clock_util: $copies copies of $cloned clock gates (groups within $span_um um and $max_sinks registers, slots of $slot_um um)"
    return $copies
  }

  # The tree builder moves each clock gate to its registers' middle, which brings the slotted
  # gates together again, and puts each gate's root buffer there too. The slotted gates are held
  # (FIRM) through the tree, and afterwards released, with each root buffer moved beside its gate.
  proc hold_slotted_gates {} {
    foreach name $::clock_gate_slotted {
      [[block] findInst $name] setPlacementStatus FIRM
    }
    puts "clock_util: [llength $::clock_gate_slotted] slotted clock gates held through the tree"
  }

  proc release_slotted_gates {} {
    if {![info exists ::clock_gate_slotted]} {
      return 0
    }
    set moved 0
    foreach name $::clock_gate_slotted {
      set gate [[block] findInst $name]
      $gate setPlacementStatus PLACED
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
        continue
      }
      set box [$gate getBBox]
      [lindex $loads 0] setLocation [$box xMax] [$box yMin]
      incr moved
    }
    puts "clock_util: [llength $::clock_gate_slotted] slotted clock gates released, $moved root buffers moved beside them"
    return $moved
  }

  # Clock pins of the hardened partitions, as {instance pin net} lists.
  proc detach_partitions {} {
    set found {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [string match fakeregfile* [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [sta::is_clock $pin]} {
          lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
          $iterm disconnect
        }
      }
    }
    puts "clock_util: detached [llength $found] partition clock pins"
    return $found
  }

  # Mean of a partition's earliest and latest register clock arrival behind its clock pin, from
  # the clock tree arcs of its slow view, in seconds.
  proc partition_latency {master_name pin_name} {
    foreach path $::env(SLOW_LIB_FILES) {
      if {[file tail $path] ne "${master_name}_slow.lib"} {
        continue
      }
      set handle [open $path]
      set text [read $handle]
      close $handle
      set times {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
          error "clock_util: no $kind in $path"
        }
        lappend times $value
      }
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e-12}]
    }
    error "clock_util: no slow view of $master_name among SLOW_LIB_FILES"
  }

  proc new_buffer {master_name name x y input_net} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create [block] "${name}_out"]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [input_iterm $inst] connect $input_net
    [$inst getFirstOutput] connect $net
    return $net
  }

  # Repeaters from (x0, y0) to (x1, y1), first along x and then along y, one every step_um, fed
  # from a net. Returns the net that the last one drives, or the net itself on a short path.
  proc repeat_path {net x0 y0 x1 y1 cell step_um name} {
    set step [expr {int(round($step_um * [[block] getDbUnitsPerMicron]))}]
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {$dx + abs($y1 - $y0)}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    set count 0
    for {set at $step} {$at < $length} {incr at $step} {
      if {$at <= $dx} {
        set x [expr {$x0 + $sx * $at}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + $sy * ($at - $dx)}]
      }
      set net [new_buffer $cell ${name}_$count $x $y $net]
      incr count
    }
    return $net
  }

  # The partitions' clock pins hang on a trunk of their own from the clock port: one buffer at
  # the port and one at each pin. Buffers at the nearer partitions' pins hold their registers
  # back to those of the farthest partition. The top's registers are then held back by a chain
  # of buffers ahead of their tree, until they arrive with the partitions' registers.
  proc feed_partitions {pins port_name trunk_cell leaf_cell pad_cell} {
    if {[llength $pins] == 0} {
      return
    }
    set port_net [[[block] findBTerm $port_name] getNet]
    set tree_loads [$port_net getITerms]
    lassign [[[block] findBTerm $port_name] getFirstPinLocation] found port_x port_y
    set trunk_net [new_buffer $trunk_cell partition_clock_trunk $port_x $port_y $port_net]

    # Each partition's branch spans the die. Repeaters every 60 um keep its delay in the cells,
    # so that it scales with the corner as the pad chain does. They are placed here along the
    # branch: repair_clock_nets would also cut the long nets of the top's own tree, after the
    # tree builder has balanced it (top run 10: 50 buffers in 21 nets, up to 390 ps late).
    set index 0
    set latencies {}
    foreach entry $pins {
      lassign $entry inst_name pin_name net_name
      set pin_iterm [iterm $inst_name $pin_name]
      set location [$pin_iterm getAvgXY]
      set branch_net [repeat_path $trunk_net $port_x $port_y [lindex $location 1] [lindex $location 2] \
        $leaf_cell 60 partition_clock_${index}_repeater]
      set leaf_net [new_buffer $leaf_cell partition_clock_$index [lindex $location 1] [lindex $location 2] $branch_net]
      $pin_iterm connect $leaf_net
      lappend latencies [partition_latency [[[[block] findInst $inst_name] getMaster] getName] $pin_name]
      incr index
    }

    # The partitions nearer the port are held back by buffers at their pins until their
    # registers arrive with those of the farthest one, the record at the east end.
    set step 23e-12
    update_arrivals
    set totals {}
    foreach entry $pins latency $latencies {
      lassign $entry inst_name pin_name
      lappend totals [expr {[arrival [pin_of [iterm $inst_name $pin_name]]] + $latency}]
    }
    set latest [tcl::mathfunc::max {*}$totals]
    foreach entry $pins total $totals {
      lassign $entry inst_name pin_name
      set pin_iterm [iterm $inst_name $pin_name]
      set location [$pin_iterm getAvgXY]
      set count [expr {int(round(($latest - $total) / $step))}]
      set chain_net [$pin_iterm getNet]
      for {set pad 0} {$pad < $count} {incr pad} {
        set chain_net [new_buffer $pad_cell ${inst_name}_clock_pad_$pad [lindex $location 1] [lindex $location 2] $chain_net]
      }
      if {$count > 0} {
        $pin_iterm disconnect
        $pin_iterm connect $chain_net
      }
      puts [format "clock_util: %s registers at %.1f ps, %d pad buffers at its pin" $inst_name \
        [expr {$total * 1e12}] $count]
    }

    update_arrivals
    set total 0.0
    foreach entry $pins latency $latencies {
      lassign $entry inst_name pin_name
      set total [expr {$total + [arrival [pin_of [iterm $inst_name $pin_name]]] + $latency}]
    }
    set target [expr {$total / [llength $pins]}]
    set top_mean [mean_arrival [top_registers $port_name]]
    set count 0
    set chain_net $port_net
    while {$top_mean + $count * $step < $target - $step / 2} {
      set chain_net [new_buffer $pad_cell partition_clock_pad_$count $port_x $port_y $chain_net]
      incr count
    }
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $chain_net
    }
    update_arrivals
    puts [format "clock_util: partitions' registers at %.1f ps, top registers from %.1f to %.1f ps with %d pad buffers" \
      [expr {$target * 1e12}] [expr {$top_mean * 1e12}] [expr {[mean_arrival [top_registers $port_name]] * 1e12}] $count]
  }

  # Leaf nets whose registers lie far from their buffer. The tree builder's clusters are not
  # always as tight as asked: in top run 15 one leaf buffer drove 28 registers in two groups
  # 235 um apart, and the buffers of the small gated groups stood up to 100 um from their
  # registers, which gave their clock pins up to 228 ps of slew at TT against 60. Each leaf
  # buffer with a register beyond reach_um is moved to the middle of its registers; registers
  # that do not fit within diameter_um of the first group get a copy of the buffer of their
  # own, fed from the same net, so that every register keeps the same number of stages. With a
  # list of net names, only those leaves are looked at (the ECO round's slow leaves).
  proc split_leaves {reach_um diameter_um {only {}}} {
    variable split_tag
    set dbu [[block] getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set diameter [expr {$diameter_um * $dbu}]
    set moved 0
    set copies 0
    set repeated 0
    set rehung 0
    # Each clock net's tree (the nets below one driver that is no buffer) and its driver's arrival,
    # taken before any split, for hanging far groups on a nearby net of the same tree.
    set trees [dict create]
    set tree_of [dict create]
    set times [dict create]
    if {[env_var_exists_and_non_empty CLOCK_LEAF_FEED_STEP]} {
      update_arrivals
      foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
          continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
          continue
        }
        set members [tree_nets [$net getName]]
        dict set trees [$net getName] $members
        foreach member $members {
          lassign $member name driver_pin
          dict set tree_of $name [$net getName]
          # Only nets that drive buffers alone take a hung buffer; a leaf net's registers would
          # see its load.
          set inner 1
          foreach iterm [[[block] findNet $name] getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
              set inner 0
            }
          }
          set time [arrival $driver_pin]
          if {$time ne "" && $inner} {
            dict set times $name $time
          }
        }
      }
    }
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0 || ![is_buffer [$driver getInst]]} {
        continue
      }
      if {[llength $only] > 0 && [$net getName] ni $only} {
        continue
      }
      set leaf 1
      foreach load $loads {
        set inst [$load getInst]
        if {[is_buffer $inst] || [[$inst getMaster] isBlock]} {
          set leaf 0
          break
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set far 0
      set points {}
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend points [list $x $y $load]
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          set far 1
        }
      }
      # A leaf whose registers all lie within reach of its buffer can still span a box whose
      # half-perimeter exceeds the diameter: lane run 2's slowest clock pins (75.5 ps at TT) were on
      # leaves of 31 registers over 54 x 43 um, none of them 50 um from the buffer.
      set xs {}
      set ys {}
      foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $diameter} {
        set far 1
      }
      if {!$far} {
        continue
      }
      # Groups: the register farthest from the buffer and all within the diameter of it, until
      # none is left.
      set groups {}
      while {[llength $points] > 0} {
        set seed ""
        set seed_distance -1
        foreach point $points {
          lassign $point x y
          set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
          if {$distance > $seed_distance} {
            set seed $point
            set seed_distance $distance
          }
        }
        lassign $seed seed_x seed_y
        set group {}
        set rest {}
        foreach point $points {
          lassign $point x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
            lappend group $point
          } else {
            lappend rest $point
          }
        }
        lappend groups $group
        set points $rest
      }
      set buffer [$driver getInst]
      set input_net [[input_iterm $buffer] getNet]
      set source ""
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getAvgXY]
        }
      }
      set index 0
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        # A buffer that lands far from the driver of its input net hangs instead on the net of
        # the same tree whose arrival, with 40 ps for each repeater that the distance from its
        # driver takes, comes nearest to that driver's arrival, and gets those repeaters: on top
        # run 17 a copy 120 um from its input's driver saw 200 ps of input slew and clocked its
        # registers 85 ps after the mean, and a chain of three repeaters from there still left it
        # 130 ps late.
        set feed_net $input_net
        if {$source ne "" && [env_var_exists_and_non_empty CLOCK_LEAF_FEED_STEP]} {
          lassign $source found source_x source_y
          set step [expr {$::env(CLOCK_LEAF_FEED_STEP) * $dbu}]
          set input_name [$input_net getName]
          if {abs($source_x - $x) + abs($source_y - $y) > $step && [dict exists $tree_of $input_name] &&
              [dict exists $times $input_name]} {
            set time [dict get $times $input_name]
            set best ""
            set best_cost 0
            foreach member [dict get $trees [dict get $tree_of $input_name]] {
              lassign $member name driver_pin member_x member_y
              if {![dict exists $times $name]} {
                continue
              }
              set distance [expr {abs($member_x * $dbu - $x) + abs($member_y * $dbu - $y)}]
              set cost [expr {abs([dict get $times $name] + 40e-12 *
                [repeaters [expr {$distance / $dbu}] $::env(CLOCK_LEAF_FEED_STEP)] - $time) + $distance * 1e-18}]
              if {$best eq "" || $cost < $best_cost} {
                set best $name
                set best_cost $cost
                set best_x [expr {int($member_x * $dbu)}]
                set best_y [expr {int($member_y * $dbu)}]
              }
            }
            if {$best ne "" && $best ne $input_name} {
              set feed_net [[block] findNet $best]
              set source_x $best_x
              set source_y $best_y
              incr rehung
            }
          }
          set start_net $feed_net
          set feed_net [repeat_path $feed_net $source_x $source_y $x $y [[$buffer getMaster] getName] \
            $::env(CLOCK_LEAF_FEED_STEP) "[$buffer getName]_${split_tag}feed_$index"]
          if {$feed_net ne $start_net} {
            incr repeated
          }
        }
        if {$index == 0} {
          $buffer setLocation $x $y
          if {$feed_net ne $input_net} {
            [input_iterm $buffer] disconnect
            [input_iterm $buffer] connect $feed_net
          }
          incr moved
        } else {
          set name "[$buffer getName]_${split_tag}split_$index"
          set group_net [new_buffer [[$buffer getMaster] getName] $name $x $y $feed_net]
          foreach point $group {
            set load [lindex $point 2]
            $load disconnect
            $load connect $group_net
          }
          incr copies
        }
        incr index
      }
    }
    puts "clock_util: $moved leaf buffers moved to their registers, $copies copies for distant groups,\
      $rehung of them hung on a nearer net of their tree, $repeated fed through repeaters"
  }

  # Clock pins of the top's own registers on the clock of a port.
  proc top_registers {port_name} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          lappend blocks [$master getName]
        }
      }
    }
    set found {}
    foreach pin [all_registers -clock [get_clocks $port_name] -clock_pins] {
      if {[get_name [[$pin instance] cell]] ni $blocks} {
        lappend found $pin
      }
    }
    return $found
  }

  # The HB delay cells are barred in DONT_USE_CELLS with the other weak cells. A stage that
  # applies the list after its hook gets it rewritten here without them, for hold repair.
  proc free_delay_cells {} {
    set barred {}
    foreach pattern $::env(DONT_USE_CELLS) {
      foreach cell [get_lib_cells -quiet */$pattern] {
        set name [get_name $cell]
        if {![string match HB* $name]} {
          lappend barred $name
        }
      }
    }
    set ::env(DONT_USE_CELLS) [lsort -unique $barred]
    unset_dont_use [get_lib_cells */HB*]
  }
  # PORT REGISTERS
  # Clock pins of the registers on the ports' paths: the registers that the data inputs reach and
  # those that reach the outputs. The clock and the ports in skip (scan_en, held at 0 in the
  # functional mode) are left out, and so are the banks and the clock gates.
  proc port_register_clock_pins {skip} {
    set inputs {}
    foreach port [all_inputs] {
      if {[get_name $port] ni $skip} {
        lappend inputs $port
      }
    }
    set cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                   [get_fanin -to [all_outputs] -flat -startpoints_only]] {
      # A port among the ends has no cell.
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL" || $inst eq ""} {
        continue
      }
      dict set cells $inst 1
    }
    set found {}
    foreach inst [dict keys $cells] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            ![catch {sta::is_clock [pin_of $iterm]} clocked] && $clocked} {
          lappend found $iterm
        }
      }
    }
    return $found
  }

  # The net at the head of a register's tree: up through buffers to a net that a clock gate or
  # the port drives.
  proc tree_root {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        return $net
      }
      set net [[input_iterm [$driver getInst]] getNet]
    }
  }

  proc port_skew_summary {label iterms mean window} {
    set early ""
    set late ""
    set over 0
    foreach iterm $iterms {
      set time [arrival [pin_of $iterm]]
      if {$time eq ""} {
        continue
      }
      set offset [expr {$time - $mean}]
      set early [expr {$early eq "" ? $offset : min($early, $offset)}]
      set late [expr {$late eq "" ? $offset : max($late, $offset)}]
      if {abs($offset) > $window} {
        incr over
      }
    }
    puts [format "clock_util: port registers %s: %d, mean arrival of the registers %.1f ps, from %.1f to %+.1f ps of it, %d beyond %.0f ps" \
      $label [llength $iterms] [expr {$mean * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}] $over [expr {$window * 1e12}]]
  }

  # The input pin that moves a port register's clock: the clock pin of the synthesized gate
  # above it, or, for a register on the root gate's own tree (a gate fed from the port), the
  # input of its leaf buffer.
  proc balance_node {iterm} {
    set net [$iterm getNet]
    set root [tree_root $net]
    set driver ""
    foreach candidate [$root getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set fed_from_port [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getBTermCount] > 0}]
    if {!$fed_from_port} {
      return $clock
    }
    set leaf [[net_driver $net] getInst]
    if {![is_buffer $leaf] || [$root getName] eq [$net getName]} {
      return ""
    }
    return [input_iterm $leaf]
  }

  # The nets that a node's own output reaches through buffers, which it can't hang on.
  proc below_node {iterm} {
    set inst [$iterm getInst]
    set below [dict create]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set below [[$output getNet] getName] 1
        foreach entry [tree_nets [[$output getNet] getName]] {
          dict set below [lindex $entry 0] 1
        }
      }
    }
    return $below
  }

  # The port registers must reach the mean arrival at the registers within a window at every
  # corner (5% of the period in the record). A synthesized gate's subtree is balanced in itself,
  # about 75 ps from the gate's output to its registers in the record, but the gates' own clock
  # pins reach the gate tree from 116 ps before the registers' mean to 19 ps after it, and the
  # root gate's leaves stand up to 51 ps apart (record run 13 at the tree stage). Each gate whose
  # port registers stand beyond window_ps of the mean on average, or each such leaf of the root
  # gate's tree, is a node: its input is hung again on the net of the same tree whose arrival,
  # through a chain of up to six chain_cell buffers placed at the node, comes nearest to the input's
  # arrival less the registers' offset; a net whose driver lies beyond reach_um counts last, and no
  # net takes more than two nodes. Each pass measures again and moves the nodes still off; a
  # node's earlier chain is removed first. The last pass only measures.
  proc balance_ports {clock_name corner skip window_ps level_ps reach_um passes chain_cell} {
    set window [expr {$window_ps * 1e-12}]
    set dbu [[block] getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    update_arrivals
    set iterms [port_register_clock_pins $skip]
    # mean_clock_arrival gives the mean in the SDC's time unit, the path arrivals are in seconds.
    set mean [sta::time_ui_sta [mean_clock_arrival $clock_name $corner]]
    port_skew_summary "before balancing" $iterms $mean $window
    set chains [dict create]
    set step 12e-12
    set index 0
    set moved 0
    # Every register counts into the mean, so every register's node is balanced, to one level.
    set level [expr {$mean + $level_ps * 1e-12}]
    set population {}
    foreach pin [all_registers -clock_pins] {
      if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne "" &&
          ![[[$iterm getInst] getMaster] isBlock]} {
        lappend population $iterm
      }
    }
    for {set pass 1} {$pass < $passes} {incr pass} {
      # Each node's registers and their offsets from the level.
      set nodes [dict create]
      foreach iterm $population {
        set node [balance_node $iterm]
        if {$node eq ""} {
          continue
        }
        set time [arrival [pin_of $iterm]]
        if {$time ne ""} {
          dict lappend nodes $node [expr {$time - $level}]
        }
      }
      set taken [dict create]
      set changed 0
      dict for {node offsets} $nodes {
        set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {abs($offset) <= $step / 2.0} {
          continue
        }
        set key "[[$node getInst] getName]/[[$node getMTerm] getName]"
        # The node's present feed: the net ahead of its chain, if it has one.
        set length 0
        set feed [$node getNet]
        if {[dict exists $chains $key]} {
          set length [llength [dict get $chains $key]]
          set feed [[input_iterm [lindex [dict get $chains $key] 0]] getNet]
        }
        set feed_time [arrival [pin_of [net_driver $feed]]]
        set node_time [arrival [pin_of $node]]
        if {$feed_time eq "" || $node_time eq ""} {
          continue
        }
        set wire [expr {$node_time - $feed_time - $length * $step}]
        lassign [$node getAvgXY] ok x y
        set feed_driver [net_driver $feed]
        lassign [$feed_driver getAvgXY] ok feed_x feed_y
        set feed_distance [expr {max(1.0, abs($feed_x - $x) + abs($feed_y - $y))}]
        # An early node keeps its feed and takes buffers at its input, a late one drops buffers of
        # its chain first; each buffer moves it by one measured step.
        set name [$feed getName]
        set count [expr {$length - int(round($offset / $step))}]
        if {$count < 0 && $offset > $window / 2.0} {
          # Still late without a chain: the net of the same tree whose arrival, with the wire
          # from its driver, comes nearest to the target. The wire's delay is taken to grow as
          # the distance to the power 1.5 from the feed's (distributed RC with the pin's load).
          set target [expr {$node_time - $offset}]
          set root [tree_root $feed]
          set below [below_node $node]
          set best ""
          set best_cost 0
          foreach candidate [tree_nets [$root getName]] {
            lassign $candidate candidate_name driver_pin driver_x driver_y
            if {[dict exists $below $candidate_name] || [string match bank_clock* $candidate_name] ||
                [string match port_clock_* $candidate_name]} {
              continue
            }
            set time [arrival $driver_pin]
            if {$time eq ""} {
              continue
            }
            set distance [expr {abs($driver_x * $dbu - $x) + abs($driver_y * $dbu - $y)}]
            set delay [expr {max(0.0, $wire) * pow(max(1.0, $distance) / $feed_distance, 1.5)}]
            set cost [expr {abs($time + $delay - $target) + ($distance > $reach ? 1.0e-9 : 0.0)}]
            if {[dict exists $taken $candidate_name] && [dict get $taken $candidate_name] >= 2} {
              set cost [expr {$cost + 1.0e-8}]
            }
            if {$best eq "" || $cost < $best_cost} {
              set best $candidate_name
              set best_cost $cost
            }
          }
          set count 0
          if {$best ne ""} {
            set name $best
          }
        }
        set count [expr {max(0, min($count, 6))}]
        dict incr taken $name
        if {$name eq [$feed getName] && $count == $length} {
          continue
        }
        # Remove the node's chain, then build the new one from the picked net.
        $node disconnect
        if {[dict exists $chains $key]} {
          foreach inst [dict get $chains $key] {
            set out [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
              odb::dbNet_destroy $out
            }
          }
          dict unset chains $key
        }
        set net [[block] findNet $name]
        set chain {}
        for {set k 1} {$k <= $count} {incr k} {
          set inst_name "port_clock_${index}_$k"
          set net [new_buffer $chain_cell $inst_name [expr {int($x)}] [expr {int($y)}] $net]
          lappend chain [[block] findInst $inst_name]
        }
        incr index
        $node connect $net
        if {$count > 0} {
          dict set chains $key $chain
        }
        incr changed
      }
      incr moved $changed
      update_arrivals
      # The chains' step, measured.
      set total 0.0
      set count 0
      foreach chain [dict values $chains] {
        foreach inst $chain {
          set out [arrival [pin_of [$inst getFirstOutput]]]
          set in [arrival [pin_of [input_iterm $inst]]]
          if {$out ne "" && $in ne ""} {
            set total [expr {$total + $out - $in}]
            incr count
          }
        }
      }
      if {$count > 0} {
        set step [expr {$total / $count}]
      }
      set mean [sta::time_ui_sta [mean_clock_arrival $clock_name $corner]]
      puts [format "clock_util: balancing pass %d, %d nodes moved, %d chains, %.1f ps a chain buffer" \
        $pass $changed [dict size $chains] [expr {$step * 1e12}]]
      port_skew_summary "after pass $pass" $iterms $mean $window
    }
    return $moved
  }
}
