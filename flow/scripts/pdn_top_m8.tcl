# M8 STRAPS OVER THE PARTITIONS (POST_PDN_TCL of the top, after pdngen)
# The top's mesh is fed at the bumps on M9 (specification, "Power"). pdngen cuts the core grid's
# M8 straps at each partition's halo, so over the partitions the M9 straps had no cross-link: a
# strap between two bump columns was fed only through the partition's own M6 grid, and the rows
# east of the record strip, between the strip and the core's edge, only through short M8 stubs
# and two thin M8 wires at the die's south and north ends. An early top on the partitions' placed
# views read 11.96% of static drop on VDD in those rows with the top's own cells alone
# (runs/record_run12.rst).
# pdngen builds no M6 to M9 stack through a layer that the partitions' grid uses for straps, so
# these straps are drawn here. Over each partition and its halo, one 1.6 um M8 strap every 5.4 um,
# VSS and VDD in turn (10.8 um a net, as in the core grid), each at the first place from its slot
# upwards where it clears every M8 shape and every via with an M8 part of the other net by
# 0.12 um (the deck asks 0.04 um beside a run under 1.8 um); an M8 to M9 via stands wherever a
# strap crosses a whole 0.544 um M9 strap of its own net. Where a partition's halo ends less than
# a slot from the core's edge, the straps run on to the edge and stack down to the core grid's
# M5 straps of their net there, with the core grid's own vias. Partitions use no layer above M6,
# and the top routes no signal above M7.
namespace eval pdn_m8 {
  variable clearance 0.12
  variable width 1.6
  variable slot 5.4
  variable step 0.018
}

proc pdn_m8::um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Every M8 box of a net: its wires, and the M8 part of its vias, taken as the via's whole box.
proc pdn_m8::m8_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" ni $layers} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pdn_m8::straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

proc pdn_m8::clear {x1 y1 x2 y2 boxes gap} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 + $gap && $bx2 > $x1 - $gap && $by1 < $y2 + $gap && $by2 > $y1 - $gap} {
      return 0
    }
  }
  return 1
}

proc pdn_m8::build {} {
  variable clearance
  variable width
  variable slot
  variable step
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set nets [list VSS [$block findNet VSS] VDD [$block findNet VDD]]
  # The core grid's via from a 1.6 um M8 strap to a 0.544 um M9 strap.
  set via ""
  foreach candidate [$block getVias] {
    if {[string match via8_9_544_1600_* [$candidate getName]]} {
      set via $candidate
      break
    }
  }
  if {$via eq ""} {
    error "pdn_top_m8: the core grid has no via from a 1.6 um M8 strap to a 0.544 um M9 strap"
  }
  set halo [um $::env(MACRO_ROWS_HALO_X)]
  set gap [um $clearance]
  set w [um $width]
  set pitch [um $slot]
  set dy [um $step]
  set m9_width [um 0.544]
  set counts [dict create VSS 0 VDD 0]
  set vias [dict create VSS 0 VDD 0]
  set stacks [dict create VSS 0 VDD 0]
  set all_boxes [dict create VSS [m8_boxes [dict get $nets VSS]] VDD [m8_boxes [dict get $nets VDD]]]
  set all_straps [dict create VSS [straps [dict get $nets VSS] M9] VDD [straps [dict get $nets VDD] M9]]
  set all_m5 [dict create VSS [straps [dict get $nets VSS] M5] VDD [straps [dict get $nets VDD] M5]]
  set core [$block getCoreArea]
  set reach [um $slot]
  # The core grid's stack from a 0.12 um M5 strap to a 1.6 um M8 strap, as at its own M8 straps.
  set stack {}
  foreach pattern {VIA56_4_1_* via6_7_120_1600_* via7_8_120_1600_*} {
    foreach candidate [$block getVias] {
      if {[string match $pattern [$candidate getName]]} {
        lappend stack $candidate
        break
      }
    }
  }
  if {[llength $stack] != 3} {
    error "pdn_top_m8: the core grid has no stack from a 0.12 um M5 strap to a 1.6 um M8 strap"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {dre_lane dre_record}} {
      continue
    }
    set bbox [$inst getBBox]
    set x1 [expr {[$bbox xMin] - $halo}]
    set x2 [expr {[$bbox xMax] + $halo}]
    # Rows between a partition and the core's edge narrower than a slot get the straps as well,
    # down to their own M5 straps: east of the record strip they were fed only at the die's ends.
    if {[$core xMax] - $x2 < $reach} {
      set x2 [$core xMax]
    }
    if {$x1 - [$core xMin] < $reach} {
      set x1 [$core xMin]
    }
    # The other net's M8 shapes within reach of this partition.
    set near [dict create]
    foreach name {VSS VDD} {
      set list {}
      foreach box [dict get $all_boxes $name] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 + $gap && $bx2 > $x1 - $gap && $by2 > [$bbox yMin] - $gap && $by1 < [$bbox yMax] + $gap} {
          lappend list $box
        }
      }
      dict set near $name $list
    }
    set index 0
    for {set y [$bbox yMin]} {$y + $w <= [$bbox yMax]} {set y [expr {$y + $pitch}]} {
      set name [lindex {VSS VDD} [expr {$index % 2}]]
      set other [lindex {VDD VSS} [expr {$index % 2}]]
      incr index
      set net [dict get $nets $name]
      set top [expr {min($y + $pitch, [$bbox yMax])}]
      set blocking {}
      foreach box [dict get $near $other] {
        lassign $box bx1 by1 bx2 by2
        if {$by2 > $y - $gap && $by1 < $top + $gap} {
          lappend blocking $box
        }
      }
      set found ""
      for {set y1 $y} {$y1 + $w <= $top} {incr y1 $dy} {
        if {[clear $x1 $y1 $x2 [expr {$y1 + $w}] $blocking $gap]} {
          set found $y1
          break
        }
      }
      if {$found eq ""} {
        puts "pdn_top_m8: no clear place for a $name strap over [$inst getName] at y [expr {$y / 1000.0}]"
        continue
      }
      set y2 [expr {$found + $w}]
      set swire [lindex [$net getSWires] 0]
      odb::dbSBox_create $swire $m8 $x1 $found $x2 $y2 STRIPE
      dict lappend near $name [list $x1 $found $x2 $y2]
      dict incr counts $name
      foreach strap [dict get $all_straps $name] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx2 - $sx1 != $m9_width || $sx1 < $x1 || $sx2 > $x2 || $sy1 > $found || $sy2 < $y2} {
          continue
        }
        odb::dbSBox_create $swire $via [expr {($sx1 + $sx2) / 2}] [expr {($found + $y2) / 2}] STRIPE
        dict incr vias $name
      }
      foreach strap [dict get $all_m5 $name] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx2 - $sx1 != [um 0.12] || $sx1 < $x1 || $sx2 > $x2 || $sy1 > $found || $sy2 < $y2 ||
            ($sx2 > [$bbox xMin] - $halo && $sx1 < [$bbox xMax] + $halo)} {
          continue
        }
        foreach cut $stack {
          odb::dbSBox_create $swire $cut [expr {($sx1 + $sx2) / 2}] [expr {($found + $y2) / 2}] STRIPE
        }
        dict incr stacks $name
      }
    }
  }
  puts "pdn_top_m8: M8 straps over the partitions, VSS [dict get $counts VSS] with\
    [dict get $vias VSS] vias and [dict get $stacks VSS] stacks to M5, VDD [dict get $counts VDD] with\
    [dict get $vias VDD] vias and [dict get $stacks VDD] stacks to M5"
  if {[dict get $counts VSS] == 0 || [dict get $counts VDD] == 0} {
    error "pdn_top_m8: no strap drawn"
  }
}

pdn_m8::build
