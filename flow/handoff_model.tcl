foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
tee -variable log [list read_sdc $::env(HANDOFF_SDC)]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "handoff: [llength $warnings] warnings while reading $::env(HANDOFF_SDC): [lindex $warnings 0]"
}
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_DIR)/${design}_$corner.lib
report_clock_min_period
