# instance and master of one stage database
read_db $::env(STAGE_DB)
set out [open $::env(STAGE_CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out
