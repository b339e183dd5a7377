# Setup slack at the SRAM input pins of the routed design, by pin group, at one corner on its extracted wires

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# Worst path to each group of functional input pins over the ten macros, from any start and from the
# datapath alone, which leaves out the self-test's sequencers
set datapath_starts {}
foreach cell [all_registers -cells] {
  if {![string match u_mbist.* [get_full_name $cell]]} {
    lappend datapath_starts $cell
  }
}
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
  set datapath_paths [find_timing_paths -from $datapath_starts -to $pins -path_delay max -group_path_count 1]
  set datapath_slack [expr {[llength $datapath_paths] ? [format "%.3f ns" [expr {[[lindex $datapath_paths 0] slack] * 1e9}]] : "none"}]
  puts $report [format "%-5s %4d pins  worst setup slack %.3f ns  at %s, from the datapath %s" $group \
    [llength $pins] [expr {[$path slack] * 1e9}] $endpoint $datapath_slack]
}
close $report
