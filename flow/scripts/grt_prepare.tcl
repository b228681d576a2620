source $::env(FLOW_SCRIPTS)/clock_util.tcl

# HOLD CELLS
# The stage repairs hold after global routing and applies DONT_USE_CELLS first.
clock_util::free_delay_cells

# LAYER ADJUSTMENT
# The platform reserves a quarter of every layer from the floorplan on. Global routing takes
# ROUTING_LAYER_ADJUSTMENT instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)


# MARGINS UNDER AND OVER THE PARTITIONS
# With TOP_MARGIN_ADJUSTMENT set, the horizontal layers in the margins between the die edge and a
# partition of a master in TOP_MARGIN_MASTERS get that reduction, save within 10 um of a pin on
# that edge. No cell stands in those
# margins, so a wire along one can't be buffered: in top run 17 the register port's inputs, and in
# a trial with the port moved east two scan inputs, ran 210 um along the south margin under lane 3
# on M2 and reached 500 to 770 ps of slew. Kept out, such wires cross the lanes on M7 and run east
# in the corridor, where repair can buffer them.
if {[env_var_exists_and_non_empty TOP_MARGIN_ADJUSTMENT]} {
  source $::env(FLOW_SCRIPTS)/macro_util.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {10 * $dbu}]
  set horizontal {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
        [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      lappend horizontal [$layer getName]
    }
  }
  set regions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(TOP_MARGIN_MASTERS)} {
      continue
    }
    set box [$inst getBBox]
    foreach side {south north} {
      if {$side eq "south"} {
        set y1 [$die yMin]
        set y2 [$box yMin]
      } else {
        set y1 [$box yMax]
        set y2 [$die yMax]
      }
      # Only a partition that stands within a margin's depth of the die edge has such a margin.
      if {$y2 - $y1 > 2 * [macro_util::dbu $::env(TOP_MARGIN)] || $y2 <= $y1} {
        continue
      }
      # The region reaches 5 um into the partition, whose layers are blocked anyway, so that the
      # global router's cells that straddle the partition's edge are reduced too: with the region
      # ending at the edge, a trial still ran a wire 212 um along that row.
      if {$side eq "south"} {
        set y2 [expr {$y2 + [macro_util::dbu 5]}]
      } else {
        set y1 [expr {$y1 - [macro_util::dbu 5]}]
      }
      set blocked [list [list [$box xMin] [$box xMax]]]
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          set pin_box [$bpin getBBox]
          if {($side eq "south" && [$pin_box yMin] > $y2) || ($side eq "north" && [$pin_box yMax] < $y1)} {
            continue
          }
          set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set next {}
          foreach span $blocked {
            lassign $span a b
            if {$x + $reach <= $a || $x - $reach >= $b} {
              lappend next $span
              continue
            }
            if {$x - $reach > $a} {
              lappend next [list $a [expr {$x - $reach}]]
            }
            if {$x + $reach < $b} {
              lappend next [list [expr {$x + $reach}] $b]
            }
          }
          set blocked $next
        }
      }
      foreach span $blocked {
        lassign $span a b
        if {$b - $a < 2 * $reach} {
          continue
        }
        foreach layer $horizontal {
          set_global_routing_region_adjustment \
            [list [expr {double($a) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($b) / $dbu}] [expr {double($y2) / $dbu}]] \
            -layer $layer -adjustment $::env(TOP_MARGIN_ADJUSTMENT)
        }
        incr regions
        puts [format "grt_prepare: %s margin of %s from x %.1f to %.1f um reduced by %s on %s" $side \
          [$inst getName] [expr {double($a) / $dbu}] [expr {double($b) / $dbu}] $::env(TOP_MARGIN_ADJUSTMENT) $horizontal]
      }
    }
  }
}
