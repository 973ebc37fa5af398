read_db $::env(FLOORPLAN_DB)

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved M7 band, as the floorplan holds it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set band [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
if {$band eq ""} {
  error "the floorplan holds no M7 band"
}
lassign $band band_left band_right
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set macro_bottom [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  expr {double([[$inst getBBox] yMin]) / $dbu}
}]]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps at a third of the usual pitch shorten the run of current along
# the thin M1 and M2 rails, which is most of the drop inside the cell area.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
# Current drawn under the M7 band runs along M6 for up to half the band's width
# to the nearest M7 strap, and that run sets the worst drop, in the middle of
# the band. Straps of 0.288 um at 1.2 um per net keep it under 2 % and leave
# two fifths of the M6 tracks to signals. Wider straps would need bar vias to
# M5 and M7 that the kit's via rules make for 0.288 um only.
# The straps keep clear of the macro edges, so none is cut short where the
# macro grids begin.
set m6_pitch 1.2
set m6_offset [expr {fmod($macro_bottom - $core_bottom + $m6_pitch / 4, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset

# M7 straps up to the edges of the band, never inside it
set m7_pitch 4.0
set m7_width 0.288
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m7_clear [expr {$m7_width / 2 + 0.1}]
set west_offset 1.0
set west_count [expr {int(($band_left - $m7_clear - $core_left - $west_offset - $m7_pitch / 2) / $m7_pitch) + 1}]
set east_offset [expr {$band_right + $m7_clear - $core_left}]
set east_count [expr {int(($core_right - 1.0 - $core_left - $east_offset - $m7_pitch / 2) / $m7_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $west_offset -number_of_straps $west_count
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $east_offset -number_of_straps $east_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 bars at an 80 nm pitch keep the 45 nm cut spacing of the kit's rules,
# which the default arrays at 34 nm break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grids tie the M4 supply pins up to the M6 straps
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $::env(RESULTS_DIR)/failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
