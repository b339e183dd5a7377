# Early clock arrival at every register's clock pin, after the tree, on a database and its parasitics

source flow/common.tcl

set ::clock_tree_built 1
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}
read_timing_setup

# The earliest over both modes is the fast corner's
set out [open $::env(STAGE_OUTPUT) w]
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {[get_property [get_property $pin liberty_port] is_register_clock]} {
    puts $out "[get_full_name $pin] [get_property $pin arrival_min_rise]"
  }
}
close $out
