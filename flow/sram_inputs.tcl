# Setup slack at the SRAM input pins of the routed design, by pin group, at one corner on its extracted wires

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# Worst path to each group of functional input pins over the ten macros
set report [open $::env(STAGE_OUTPUT) w]
puts $report "corner $corner"
foreach group {ADDR DIN BM MEN WEN REN} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp "^\[AB\]_${group}(\\\[\\d+\\\])?\$" [get_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "sram_inputs: no $group pins"
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-5s %4d pins  untimed" $group [llength $pins]]
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [$path pin]]
  puts $report [format "%-5s %4d pins  worst setup slack %.3f ns  at %s" $group [llength $pins] \
    [expr {[$path slack] * 1e9}] $endpoint]
}
close $report
