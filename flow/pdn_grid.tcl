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
# At 0.216 um they also spread the current of the cells under the band over
# more of the M6 straps above them.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 1.0
# Current drawn under the M7 band runs along M6 for up to half the band's width
# to the nearest M7 strap, and that run is about four fifths of the worst drop,
# in the middle of the band over the south strip. The straps are 0.288 um
# wide, the width for which the kit's via rules give bar vias to M5 and M7.
# Over the macros some are widened to 0.544 um after the grid is built. Two
# such straps need 0.072 um of space each, so the pitch is the M6 track
# multiple above 1.232 um.
# The straps keep clear of the macro edges, so none is cut short where the
# macro grids begin.
set m6_pitch 1.28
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

# wider M6 straps over the band
# Over the macros every fourth pair of straps is widened across the band,
# which lowers the drop at the SRAMs under the band. Under the band M6 is the
# one layer on which wires cross the macro row from east to west. With every
# other pair widened, global routing used 95% of M6 over the macros under the
# band, and run final-9 left router markers at the band's east edge; with
# every fourth pair it used 89% (run grid-4). Wires on M7 outside the band
# turn down to M6 at its edges, and there the router and the ECO's router left
# M6 shorts on the layouts of commit 93ba826, 10 um to either side of each
# edge. Half of the wide pairs therefore run out to the nearest M7 strap of
# each net on both sides, and the other half stop 10 um inside the band, so
# that the edges keep the M6 tracks of every eighth pair widened. Under the
# south strip the straps stay narrow, because the tracker's request buses and
# the poison gather cross the band there on M6. With every other pair widened
# there too, global routing filled 96% of the strip's M6 and the ECO's router
# left shorts.
source [file join [file dirname [info script]] pdn_band.tcl]
set west_reach $band_left
set east_reach $band_right
foreach name {VDD VSS} {
  set west_nearest -1e9
  set east_nearest 1e9
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$x < $band_left} {
        set west_nearest [expr {max($west_nearest, $x)}]
      } else {
        set east_nearest [expr {min($east_nearest, $x)}]
      }
    }
  }
  set west_reach [expr {min($west_reach, $west_nearest - $m7_width / 2)}]
  set east_reach [expr {max($east_reach, $east_nearest + $m7_width / 2)}]
}
set core_top [expr {double([$core yMax]) / $dbu}]
set band_strap_width 0.544
set count [widen_band_straps $band_strap_width $m6_pitch 8 0 $west_reach $east_reach $macro_bottom $core_top]
puts [format "pdn: %d M6 straps over the macros widened to %.3f um from x = %.3f to %.3f um" \
  $count $band_strap_width $west_reach $east_reach]
set edge_zone 10.0
set inner_left [expr {$band_left + $edge_zone}]
set inner_right [expr {$band_right - $edge_zone}]
set count [widen_band_straps $band_strap_width $m6_pitch 8 4 $inner_left $inner_right $macro_bottom $core_top]
puts [format "pdn: %d M6 straps over the macros widened to %.3f um from x = %.3f to %.3f um" \
  $count $band_strap_width $inner_left $inner_right]
