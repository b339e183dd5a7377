# Hold buffers of a stage database, one "name master" a line

read_db $::env(STAGE_INPUT)
set out [open $::env(STAGE_OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $out
