namespace eval macro_util {

  proc block {} {
    return [ord::get_db_block]
  }

  proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
  }

  proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
  }

  proc find_macros {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend found $inst
      }
    }
    return [lsort -command macro_util::by_name $found]
  }

  proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
  }

  # The integers in an instance name, in order, as the generate indices of its path.
  proc indices {inst} {
    return [regexp -all -inline {[0-9]+} [$inst getName]]
  }

  # Finds the index position of the names that takes outer_count values and the one that
  # takes inner_count, and returns two dicts from instance to its rank in each.
  proc index_roles {insts outer_count inner_count} {
    set positions [llength [indices [lindex $insts 0]]]
    set outer_position -1
    set inner_position -1
    for {set position 0} {$position < $positions} {incr position} {
      set values($position) [lsort -integer -unique [lmap inst $insts {lindex [indices $inst] $position}]]
      set distinct [llength $values($position)]
      if {$distinct == $outer_count && $outer_position < 0} {
        set outer_position $position
      } elseif {$distinct == $inner_count && $inner_position < 0} {
        set inner_position $position
      }
    }
    if {$outer_position < 0 || $inner_position < 0} {
      error "no index positions with $outer_count and $inner_count values among [llength $insts] macros"
    }
    set outer {}
    set inner {}
    foreach inst $insts {
      set numbers [indices $inst]
      dict set outer $inst [lsearch $values($outer_position) [lindex $numbers $outer_position]]
      dict set inner $inst [lsearch $values($inner_position) [lindex $numbers $inner_position]]
    }
    return [list $outer $inner]
  }

  # The place of an instance's last generate index among those of its kind.
  proc rank {inst insts} {
    set values [lsort -integer [lmap other $insts {lindex [indices $other] end}]]
    return [lsearch $values [lindex [indices $inst] end]]
  }

  proc core_box {} {
    set core [[block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  }

  proc die_box {} {
    set die [[block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  }

  proc master_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
  }

  proc master_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
  }

  # The step between stacked macros, rounded up to the M4 track grid on which they are placed.
  proc stack_pitch {size} {
    set track 0.048
    return [expr {ceil($size / $track - 1e-6) * $track}]
  }

  # Places a macro by its lower-left corner, x on the site grid and y on the M4 track grid so
  # that its pins sit on tracks, fixed, with a placement halo all round.
  proc place {inst x y orientation} {
    set site 0.054
    set track 0.048
    set x [expr {floor($x / $site + 1e-6) * $site}]
    set y [expr {floor($y / $track + 1e-6) * $track}]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
  }
}
