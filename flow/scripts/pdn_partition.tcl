# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 and M6, and the partition's supply pins on M6, where the
# top's stacked vias land. PDN_M5_PITCH (um, default 5.4) sets the M5 straps' pitch: at 2.7 every
# channel of rows between two banks (3.9 um wide in the lane) holds a pair of straps, whose rails
# otherwise reach a strap only at the channel's ends.
set m5_pitch [expr {[env_var_exists_and_non_empty PDN_M5_PITCH] ? $::env(PDN_M5_PITCH) : 5.4}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The memories bring their supply on M4 stripes across their width, which the M5 straps cross.
# With PDN_MACRO_M5_PITCH (um) set, the memories get M5 straps of their own at that pitch, joined
# to their M4 stripes and to the M6 straps: a bank of 8.36 um draws about 7.6 mA, and the one or
# two core straps that cross it carry that through single V4 cuts.
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}
if {[env_var_exists_and_non_empty PDN_MACRO_M5_PITCH]} {
  add_pdn_stripe -grid memories -layer M5 -width 0.12 \
    -spacing [expr {$::env(PDN_MACRO_M5_PITCH) / 2.0 - 0.12}] -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.3
  add_pdn_connect -grid memories -layers {M5 M6}
}
