# Threshold swaps and slow-leaf selection for the ECO round (flow/scripts/eco.tcl).
#
# A cell's RVT, LVT and SLVT twins share their outline and pins, so a swap between them leaves
# every wire as it is: the round can close setup and some hold with no routing at all.
# Times are in the libraries' unit, ps.
namespace eval eco_util {
  # Thresholds from slow to fast. Only those whose libraries are loaded are used: SLVT is loaded
  # in revision B alone.
  variable thresholds {R L SL}

  # The loaded twin one threshold faster (step 1) or slower (step -1), or "".
  proc twin {master_name step} {
    variable thresholds
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem threshold]} {
      return ""
    }
    set index [expr {[lsearch -exact $thresholds $threshold] + $step}]
    if {$index < 0 || $index >= [llength $thresholds]} {
      return ""
    }
    set cells [get_lib_cells -quiet */$stem[lindex $thresholds $index]]
    if {[llength $cells] == 0} {
      return ""
    }
    return [lindex $cells 0]
  }

  # Instances on the data part of a path: no clock-network cell, no macro, and neither end of the
  # path when end_too is 0.
  proc path_insts {path_end end_too} {
    set insts {}
    set pins [[$path_end path] pins]
    set last [expr {[llength $pins] - 1}]
    set index 0
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        incr index
        continue
      }
      set name [get_full_name $inst]
      if {!$end_too && $index == $last} {
        incr index
        continue
      }
      incr index
      if {[sta::is_clock $pin] || [lsearch -exact $insts $name] >= 0} {
        continue
      }
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
        continue
      }
      # Clock gates stay: they belong to the tree.
      set gate 0
      foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {!$gate} {
        lappend insts $name
      }
    }
    return $insts
  }

  # Instances on every path of a list, read whole before the first swap, which invalidates the
  # paths.
  proc paths_insts {ends end_too} {
    set names [dict create]
    foreach path_end $ends {
      foreach name [path_insts $path_end $end_too] {
        dict set names $name 1
      }
    }
    return [dict keys $names]
  }

  # CLOCK GATES: a clock gate whose enable check has less than margin_ps of setup slack moves one
  # threshold faster. The swaps above and below leave clock gates alone, since they belong to the
  # tree; but a gate that sits upstream of its own tree takes the clock well before the registers'
  # mean arrival, from which the ports' budgets count, so an enable from a port reaches it late.
  # At SS, ICGx1's enable setup time is about 73 ps in RVT and 57 in LVT, and its clock-to-output
  # a few ps shorter, which moves its registers' clock earlier by as much: the setup and hold
  # swaps that follow see that.
  proc gate_swaps {margin_ps} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
      set pin [$path_end pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [sta::is_clock $pin]} {
        continue
      }
      set name [get_full_name $inst]
      foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          dict set names $name 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $names] {
      set master [[[ord::get_db_block] findInst $name] getMaster]
      set cell [twin [$master getName] 1]
      if {$cell ne ""} {
        puts "ECO: clock gate $name from [$master getName] to [get_name $cell] for its enable"
        replace_cell [get_cells $name] $cell
        incr swapped
      }
    }
    puts "ECO: [dict size $names] clock gates with enable slack under $margin_ps ps, $swapped one threshold faster"
    return $swapped
  }

  # SETUP: every cell on a path whose slack is under margin_ps moves one threshold faster, round
  # after round, until no such path is left or a round swaps nothing.
  proc setup_swaps {margin_ps rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
      set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin_ps -sort_by_slack]
      if {[llength $ends] == 0} {
        break
      }
      set swapped 0
      foreach name [paths_insts $ends 1] {
        set db_inst [[ord::get_db_block] findInst $name]
        set cell [twin [[$db_inst getMaster] getName] 1]
        if {$cell ne ""} {
          replace_cell [get_cells $name] $cell
          incr swapped
        }
      }
      puts "ECO: setup round $round, [llength $ends] paths under $margin_ps ps, $swapped cells one threshold faster"
      incr total $swapped
      if {$swapped == 0} {
        break
      }
    }
    return $total
  }

  # HOLD: cells on a path whose hold slack is under margin_ps move one threshold slower, the
  # launching flop included, where every setup path through the cell keeps guard_ps.
  proc hold_swaps {margin_ps guard_ps rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
      set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin_ps -sort_by_slack]
      if {[llength $ends] == 0} {
        break
      }
      set swapped 0
      foreach name [paths_insts $ends 0] {
        set db_inst [[ord::get_db_block] findInst $name]
        set cell [twin [[$db_inst getMaster] getName] -1]
        if {$cell eq ""} {
          continue
        }
        set worst ""
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        if {$worst eq "" || $worst < $guard_ps} {
          continue
        }
        replace_cell [get_cells $name] $cell
        incr swapped
      }
      puts "ECO: hold round $round, [llength $ends] paths under $margin_ps ps, $swapped cells one threshold slower"
      incr total $swapped
      if {$swapped == 0} {
        break
      }
    }
    return $total
  }

  # A larger drive of the same cell and threshold, at least factor times the present one, or the
  # largest there is; "" when none is larger or allowed.
  proc larger {master_name factor} {
    if {![regexp {^(.*?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem whole part \
        flavour threshold]} {
      return ""
    }
    set size [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
    set best ""
    set best_size 0
    set largest ""
    set largest_size 0
    foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$threshold] {
      set name [get_name $cell]
      if {![regexp "^[string map {[ \\[ ] \\]} $stem]x(\\d+)(p\\d+)?(f?)_ASAP7_75t_$threshold\$" $name -> \
          other_whole other_part other_flavour]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set other [expr {$other_whole + ($other_part eq "" ? 0 : double("0.[string range $other_part 1 end]"))}]
      if {$barred || $other <= $size} {
        continue
      }
      if {$other >= $factor * $size && ($best eq "" || $other < $best_size)} {
        set best $name
        set best_size $other
      }
      if {$other > $largest_size} {
        set largest $name
        set largest_size $other
      }
    }
    return [expr {$best ne "" ? $best : $largest}]
  }

  # SLEW: the driver of every signal net with a pin over limit_ps less margin_pct is upsized, or
  # with swap_only moved one threshold faster, round after round. repair_design judges a net by
  # the placement estimate, under which the top's long routed nets across the corridor (354 ps
  # routed) were no misses.
  proc slew_upsizes {limit_ps margin_pct rounds {swap_only 0}} {
    set bound [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
      set drivers [dict create]
      foreach pin [get_pins -quiet */*] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound || [sta::is_clock $pin]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
      set sized 0
      foreach name [dict keys $drivers] {
        set db_inst [[ord::get_db_block] findInst $name]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
          continue
        }
        if {$swap_only} {
          set cell [twin [[$db_inst getMaster] getName] 1]
          set cell [expr {$cell eq "" ? "" : [get_name $cell]}]
        } else {
          set cell [larger [[$db_inst getMaster] getName] 2]
        }
        if {$cell ne ""} {
          puts "ECO: [$db_inst getName] [[$db_inst getMaster] getName] to $cell for slew"
          replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
          incr sized
        }
      }
      incr total $sized
      if {$sized == 0} {
        break
      }
    }
    return $total
  }

  # Leaf nets (a buffer driving registers only) whose worst register clock pin slew, over the
  # loaded corners, exceeds limit_ps.
  proc slow_leaves {limit_ps} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit_ps} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
    dict for {name slew} $nets {
      puts [format "ECO: slow leaf %s, %.1f ps" $name $slew]
    }
    return [dict keys $nets]
  }
}
