source $::env(FLOW_SCRIPTS)/macro_util.tcl

# The partitions' masters in the database must be their current abstracts (check_abstracts.tcl).
source $::env(FLOW_SCRIPTS)/check_abstracts.tcl

# Lanes 0 and 1 stand north of the corridor as drawn, lanes 2 and 3 south of it mirrored about
# the x axis, so that every lane's pins face the corridor. The record strip takes the east side
# over the full height of the lanes and the corridor.
lassign [macro_util::die_box] die_left die_bottom die_right die_top
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set corridor $::env(CORRIDOR_HEIGHT)

set lanes [macro_util::find_macros dre_lane]
if {[llength $lanes] != 4} {
  error "dre_top: expected 4 lanes, found [llength $lanes]"
}
set width [macro_util::master_width [lindex $lanes 0]]
set height [macro_util::master_height [lindex $lanes 0]]

# LANES
foreach lane $lanes {
  set index [macro_util::rank $lane $lanes]
  set column [expr {$index % 2}]
  set x [expr {$die_left + $margin + $column * ($width + $channel)}]
  if {$index < 2} {
    macro_util::place $lane $x [expr {$die_bottom + $margin + $height + $corridor}] R0
  } else {
    macro_util::place $lane $x [expr {$die_bottom + $margin}] MX
  }
}

# RECORD
set record [macro_util::find_macros dre_record]
if {[llength $record] != 1} {
  error "dre_top: expected 1 record partition, found [llength $record]"
}
# The strip stands one row pair higher than the lanes' margin, so that its M6 supply pins lie
# under the mesh's M8 straps of the same net, as the lanes' do; a stack from M9 can't pass an
# M8 strap of the other net.
macro_util::place [lindex $record 0] [expr {$die_left + $margin + 2 * ($width + $channel)}] [expr {$die_bottom + $margin + 2.16}] R0


# CORRIDOR EDGE ROWS
# The corridor's first and last rows take their VSS rail on the lanes' halo edges. The corridor's
# M5 straps end at the next VSS rail inside, so that rail meets a via only in the channels, about
# 210 um apart, and top run 7 read 17.9% of drop on VSS in those rows. Those two rows are taken
# out, so that no cell draws current from that rail. A placement blockage would not do: the
# tap cells are placed into blocked rows, and detailed placement then fails its check.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set edges {}
foreach lane $lanes {
  set box [$lane getBBox]
  if {[macro_util::rank $lane $lanes] < 2} {
    lappend edges yMax [expr {[$box yMin] - [macro_util::dbu $halo_y]}]
  } else {
    lappend edges yMin [expr {[$box yMax] + [macro_util::dbu $halo_y]}]
  }
}
set removed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  foreach {side y} $edges {
    if {[$box $side] == $y} {
      puts [format "corridor edge row %s removed at %.3f to %.3f" [$row getName] \
        [macro_util::microns [$box yMin]] [macro_util::microns [$box yMax]]]
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "dre_top: no corridor edge row found on the lanes' halo edges"
}

# RECORD PIN FRONT
# The record's 1,120 west pins enter within 80 um of the corridor line on M4 and M6, and their
# wires take most of those layers' tracks in front of the pins. Logic placed there has little
# room left for its own horizontal wires: in top run 12 the cells within 50 um of the pins stood
# at about twice the density of top run 10, and global routing sent a two-pin net between cells
# 18 um apart over 38 fF of detour, 439 ps of setup miss into ctx_wdata. The rows end 10.8 um
# short of the record's halo over the pins' span and 2.16 um beyond it, so that no cell stands
# there. Rows are cut rather than blocked, since tap cells are placed into blocked rows.
set block [ord::get_db_block]
set record_box [[lindex $record 0] getBBox]
set pin_ys {}
foreach iterm [[lindex $record 0] getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box xMin] == [$record_box xMin]} {
    lappend pin_ys [$box yMin] [$box yMax]
  }
}
if {[llength $pin_ys] == 0} {
  error "dre_top: no pin on the record's west edge"
}
set front_x2 [expr {[$record_box xMin] - [macro_util::dbu $halo_x]}]
set front_x1 [expr {$front_x2 - [macro_util::dbu 10.8]}]
set front_y1 [expr {[tcl::mathfunc::min {*}$pin_ys] - [macro_util::dbu 2.16]}]
set front_y2 [expr {[tcl::mathfunc::max {*}$pin_ys] + [macro_util::dbu 2.16]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $front_y1 || [$box yMin] >= $front_y2 || [$box xMax] <= $front_x1 \
      || [$box xMin] >= $front_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($front_x1 - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $spacing
  }
  set east_x [expr {$origin_x + (($front_x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient $direction $east_sites $spacing
  }
  incr cut
}
if {$cut == 0} {
  error "dre_top: no row in front of the record's west pins"
}
puts [format "record pin front: %d rows cut from %.3f to %.3f, %.3f to %.3f" $cut \
  [macro_util::microns $front_x1] [macro_util::microns $front_x2] [macro_util::microns $front_y1] \
  [macro_util::microns $front_y2]]

# RESET SYNCHRONIZER
# The core reset's synchronizer drives the core_rst pin of every partition. Left to the placer,
# it stood at the west edge beside its port, at the end of a 124 um clock branch, and its path
# to the record missed setup by 150 ps (top run 8). A region at the mean of the partitions'
# core_rst pins, on the corridor line, keeps it near its loads and near the tree's root.
set block [ord::get_db_block]
set reset_net [$block findNet core_rst]
if {$reset_net eq "NULL"} {
  error "dre_top: no net core_rst"
}
set sync_insts {}
set pin_xs {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    lappend sync_insts $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend pin_xs [lindex [$iterm getAvgXY] 1]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    lappend sync_insts $inst
  }
}
if {[llength $sync_insts] < 2 || [llength $pin_xs] != 5} {
  error "dre_top: expected the reset synchronizer and 5 partition core_rst pins, found\
    [llength $sync_insts] and [llength $pin_xs]"
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set centre_y [macro_util::dbu [expr {$die_bottom + $margin + $height + $corridor / 2.0}]]
# The box lies on the site grid and the rows, or detailed placement finds cells off their sites
# at its edges.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]
set half [macro_util::dbu 5.4]
set x1 [expr {($centre_x - $half) / $site_width * $site_width}]
set x2 [expr {$x1 + 2 * $half / $site_width * $site_width}]
set y1 [expr {$row_y + ($centre_y - $half - $row_y) / $row_height * $row_height}]
set y2 [expr {$y1 + 2 * $half / $row_height * $row_height}]
set region [odb::dbRegion_create $block reset_synchronizer]
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region reset_synchronizer]
foreach inst $sync_insts {
  $group addInst $inst
}
puts [format "reset synchronizer: %d cells in a region from %.3f %.3f to %.3f %.3f" [llength $sync_insts] \
  [macro_util::microns $x1] [macro_util::microns $y1] [macro_util::microns $x2] [macro_util::microns $y2]]
