foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![info exists read($lib)]} {
    read_liberty $lib
    set read($lib) 1
  }
}
read_db $::env(STAGE_DB)

# scenes
# The functional and shift modes are timed together at both corners, so that
# hold on the chains is repaired along with the functional paths.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene func_ss -mode func -liberty $::env(LIB_FILES)
define_scene func_ff -mode func -liberty $::env(FAST_LIB_FILES)
define_scene shift_ss -mode shift -liberty $::env(LIB_FILES)
define_scene shift_ff -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7

# cells for repair
set dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set_dont_use [concat $dont_use SDF*_ASAP7_75t_SL CKINVDC*_ASAP7_75t_SL SDFL* DFF* DHL* DLL*]
# The kit bars the HB delay cells along with its other weak cells. Hold repair
# gets them back, since one pads a path as far as several buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# hold repair
# The tools' hooks can give a repair of the ends that miss hold alone. The
# plain repair pads every end under the margin, and the shift paths lie
# thick between 12 and 15 ps, so there it takes thousands of hold cells.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
if {[info procs repair_hold_misses] eq ""} {
  proc repair_hold_misses {target beyond} {
    repair_timing -hold -hold_margin [expr {$target + $beyond}]
  }
}

