# Views of a saved stage for steps that read no database
read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT)
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
