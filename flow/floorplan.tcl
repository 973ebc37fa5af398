read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# outline
source $::env(OUTLINE_FILE)
set side_margin 1.08
set top_margin 1.08
# The bottom margin puts the core's top edge on a 2.16 um step, the common
# multiple of the rows and the M4 pitch, so that the M4 pins of the macros
# flush with it lie on M4 tracks.
set least_margin 1.0
set core_top [expr {ceil(($core_height + $least_margin) / 2.16) * 2.16}]
set bottom_margin [expr {$core_top - $core_height}]
set core_left $side_margin
set core_right [expr {$side_margin + $core_width}]
set core_bottom $bottom_margin
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_top + $top_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# routing tracks on the cell pin grid
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
set_routing_layers -signal M2-M7

# macros by bank
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macro [$inst getName] of $master_name has no index"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set banks [macros_of fakeram_256x128 {u_bank\W*(\d+)}]
set poison [macros_of fakeram_256x64 {u_poison\W.*u_ram\W*(\d+)}]
if {[llength $banks] != 8 || [llength $poison] != 2} {
  error "expected 8 bank and 2 poison macros, found [llength $banks] and [llength $poison]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set poison_width [expr {double([[[lindex $poison 0] getMaster] getWidth]) / $dbu}]
set poison_height [expr {double([[[lindex $poison 0] getMaster] getHeight]) / $dbu}]

# macro band along the north edge
# Rows beside a macro stop a halo short of it, and a row under 14 um gets no
# tap, so the strip east of the poison SRAMs is held above that.
set halo 2.0
set west_band 30.0
set back_gap 1.08
set east_least [expr {14.0 + $halo + 0.5}]
# The channels take the width that the band leaves, so that the pipelines of
# a bank pair fit between its SRAMs as the cell count grows.
set channel [expr {($core_width - $west_band - 8 * $bank_width - $poison_width - 4 * $back_gap - $east_least) / 4}]
set channel [expr {floor($channel / 0.108) * 0.108}]
set band_bottom [expr {$core_top - $bank_height}]
proc snap {value} {
  expr {round($value / 0.108) * 0.108}
}
set x [snap [expr {$core_left + $west_band}]]
set back_gaps {}
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $band_bottom] -orientation MY -exact
  set x [snap [expr {$x + $bank_width + $channel}]]
  place_macro -macro_name [$east getName] -location [list $x $band_bottom] -orientation R0 -exact
  set x [expr {$x + $bank_width}]
  lappend back_gaps $x
  set x [snap [expr {$x + $back_gap}]]
}
# the poison SRAMs back onto bank 7 and face their queue at the east edge
# Stacked flush, the lower SRAM's M4 obstruction came within 0.048 um of the
# upper one's rd_out[0] pin. They stand 2.16 um apart, a multiple of the rows
# and of the M4 pitch, so the lower one's pins stay on M4 tracks.
set poison_gap 2.16
set y [expr {$core_top - $poison_height}]
foreach inst $poison {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set y [expr {$y - $poison_height - $poison_gap}]
}
set poison_east [expr {$x + $poison_width}]
foreach inst [concat $banks $poison] {
  $inst setPlacementStatus FIRM
}

# keep-outs between macros standing back to back
foreach gap_west $back_gaps {
  create_blockage -region [list [expr {$gap_west - $halo}] $band_bottom \
    [expr {$gap_west + $back_gap + $halo}] $core_top]
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# reserved M7 band over the middle third of the die
set m7_tracks [lsort -integer [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]]
set m7_count [llength $m7_tracks]
set band_first [expr {round($m7_count / 3.0)}]
set band_last [expr {round(2.0 * $m7_count / 3.0) - 1}]
set m7_half_pitch [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / 2.0 / $dbu}]
set band_left [expr {double([lindex $m7_tracks $band_first]) / $dbu - $m7_half_pitch}]
set band_right [expr {double([lindex $m7_tracks $band_last]) / $dbu + $m7_half_pitch}]
create_obstruction -region [list $band_left 0 $band_right $die_height] -layer M7
puts [format "floorplan: M7 band %.3f to %.3f um, tracks %d to %d of %d" \
  $band_left $band_right $band_first $band_last $m7_count]

# pins
proc spread_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set right [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set depth [expr {ceil(double([$tech_layer getArea]) / $dbu / $dbu / $width / 0.002) * 0.002}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set on_track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $on_track [expr {$depth / 2}]] }
      north { set location [list $on_track [expr {$top - $depth / 2}]] }
      west { set location [list [expr {$depth / 2}] $on_track] }
      east { set location [list [expr {$right - $depth / 2}] $on_track] }
    }
    set size [expr {$edge in {south north} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc port_width {name} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base] && $base eq $name} {
      incr width
    }
  }
  return $width
}
proc interface {prefix handshake buses} {
  set names [lmap signal $handshake { string cat $prefix $signal }]
  foreach bus $buses {
    lappend names {*}[bus $prefix$bus [port_width $prefix$bus]]
  }
  return $names
}

set fabric [concat \
  [interface rsp0_ {valid ready} flit] \
  [interface req0_ {valid ready} flit] \
  clk rst_n \
  [interface req1_ {valid ready} flit] \
  [interface rsp1_ {valid ready} flit]]
spread_pins $fabric south M5 [expr {$core_left + 2.0}] [expr {$core_right - 2.0}]

set west_upper [concat ring_clk ring_rst_n \
  [interface ring_in_ valid data] \
  [interface ring_out_ valid data] \
  [interface rstc_req_ {valid ready} domain] \
  [interface rstc_done_ {valid ready} domain]]
spread_pins [lreverse $west_upper] west M4 [expr {$band_bottom + 1.0}] [expr {$core_top - 1.0}]
set west_lower [concat scan_en [bus scan_in [port_width scan_in]] [bus scan_out [port_width scan_out]]]
spread_pins [lreverse $west_lower] west M4 [expr {$core_bottom + 4.0}] [expr {$band_bottom - 20.0}]

set east [interface psn_ {valid ready} data]
spread_pins [lreverse $east] east M4 [expr {$band_bottom + 1.0}] [expr {$core_top - 1.0}]

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# fabric pin order
set csv [open $::env(RESULTS_DIR)/fabric_pins.csv w]
puts $csv "order,port,edge,layer,x_um,y_um"
set order 0
foreach name $fabric {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  puts $csv [format "%d,%s,south,%s,%.3f,%.3f" $order $name [[$box getTechLayer] getName] \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  incr order
}
close $csv

puts [format "floorplan: core %.3f x %.3f um, west band %.2f um, channels %.2f um, east strip %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {[snap [expr {$core_left + $west_band}]] - $core_left}] $channel [expr {$core_right - $poison_east}]]
report_design_area
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
