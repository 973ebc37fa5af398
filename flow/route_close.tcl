check_placement
global_connect

# A detailed route that stops short of a clean layout, because its count no
# longer falls, is called again and takes up from its own wires.
set drc [drc_count $reports/drc_final.rpt]
for {set call 2} {$drc > 0 && $call <= 4} {incr call} {
  puts "route: $drc violations left, detailed route call $call"
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  global_connect
  set drc [drc_count $reports/drc_final.rpt]
}
set antennas [check_antennas -report_file $reports/antenna.rpt]

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set cells_out {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
foreach folder [list $::env(RESULTS_DIR) $::env(FINAL_DIR)] {
  file mkdir $folder
  write_db $folder/$::env(DESIGN_NAME).odb
  write_def $folder/$::env(DESIGN_NAME).def
  write_verilog -remove_cells $cells_out $folder/$::env(DESIGN_NAME).v
  write_scan_chains $folder/scan_chains.txt 9
}

# final timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
file copy -force $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef

stage_report route [concat [list overflow 0 drc $drc antennas $antennas] [final_figures $reports]]
