# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORRIDOR GRID
# The corridor's own cells get rails on M1 and M2 and straps on M5. pdngen builds no via stack
# through a layer that its grid also uses for straps, so the corridor has no M6 straps: the mesh
# lands on the M5 straps by stacks through M6 and M7, and M6 stays free for the corridor's wires.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The rows east of the record strip, which hold the MAC port buffers, lie between the strip's
# halo and the core's edge, where the 5.4 um pitch leaves no strap: their rails were fed only at
# their ends, and the flow's analysis of top run 9 read 21% of drop on VSS there. One more pair
# of straps stands in those rows. The mesh's M8 straps stop about 1 um short of the record's
# halo, and pdngen drops a stub that meets no strap below it: in the middle of the rows (top run
# 10) the VSS strap stood west of the stubs and met the mesh by 3 vias, against 28 for VDD. The
# pair now stands at the rows' east end, 0.2 um inside the core.
set record [lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "dre_record" ? $inst : [continue]}
}] 0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set strip_left [expr {[[$record getBBox] xMax] / double($units) + $::env(MACRO_ROWS_HALO_X)}]
set strip_right [expr {[$core xMax] / double($units)}]
set pair [expr {2 * 0.12 + 0.072}]
set offset [expr {$strip_right - 0.2 - $pair - [$core xMin] / double($units)}]
if {$strip_right - $strip_left < $pair + 0.2} {
  error "pdn_top: the rows east of the record strip are too narrow for a strap pair"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {2 * $strip_right}] \
  -offset [format %.3f $offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MESH
# M8 and M9 carry only supply, fed at the bumps on M9, and M7 stays free for signals. The cut
# pitch keeps the stacked via arrays within the deck's V6 and V8 spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.44
# The drop analysis draws each partition's current from the middle of its M6 pins, and in top
# run 16 most of the drop lay along those 0.288 um pins between that point and the next stack.
# Straps of 0.544 um at 3.6 um keep the metal share of 1.6 um at 10.8 um, and put a stack of each
# net within 1.8 um of any point on a partition's M6 pin. At offsets of 0.3 and 1.5 um the M5
# pairs in the channel beside the record strip and in the rows east of it lost their feed
# (PDN-0179, PSM-0038); 0.7 to 1.1 um keep it.
add_pdn_stripe -grid core -layer M9 -width 0.544 -spacing 0.8 -pitch 3.6 -offset 0.9
# The stacks' M6 and M7 pads take the size of their cut arrays, and an array as wide as a
# 1.6 um strap broke the deck's 640 nm maximum widths (M6.W.2 and M7.W.2, top run 15): the
# arrays through M6 and M7 are held to four rows and four columns.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supply pins on its M6 straps, and the mesh lands on them by stacked
# vias from M9.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dre_lane dre_record} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4
