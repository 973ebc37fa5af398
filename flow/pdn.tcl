read_db $::env(FLOORPLAN_DB)

source [file join [file dirname [info script]] pdn_grid.tcl]

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
