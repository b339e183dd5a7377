# Clock arrival at every sink of the routed design, at one corner on its extracted wires

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)

# Parasitics before the constraints, whose port budgets follow the mean clock arrival.
# One corner a session, because latencies mix where several corners hold parasitics.
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# Sinks: register clock pins and SRAM clock pins
# Clock gates drive clocks and are no sinks of the tree, so they are left out. The SRAMs are found by
# master, since is_macro reads false for them here. Their BIST clocks are tied low.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_names [lmap cell $sram_cells { get_full_name $cell }]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $sram_names} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks register $pin
  }
}
foreach pin [get_pins -of_objects $sram_cells -filter "name =~ *_CLK"] {
  if {![string match *_BIST_CLK [get_name $pin]]} {
    lappend sinks SRAM $pin
  }
}

# Early and late arrival of the rising clock edge at each sink
set clocks [lmap clock [all_clocks] { get_name $clock }]
set report [open $::env(STAGE_OUTPUT) w]
puts $report "corner $corner"
set arrivals {}
set unclocked 0
foreach {kind pin} $sinks {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set name [get_full_name $pin]
  set found 0
  foreach clock $clocks {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts $report "sink $clock $kind $name $early $late"
      dict lappend arrivals $clock [list $late $early $kind $name]
      set found 1
    }
  }
  if {!$found} {
    puts $report "unclocked $kind $name"
    incr unclocked
  }
}

# Figures per clock and over both, on late arrivals
# report_clock_latency and report_clock_skew set early against late derates, which widens the spread,
# so skew is taken here between the sinks' late arrivals.
proc sink_names {entries} {
  return [join [lmap entry $entries { format "%s %.3f" [lindex $entry 3] [lindex $entry 0] }] ", "]
}

proc report_sinks {report title entries} {
  set entries [lsort -real -index 0 $entries]
  set lates [lmap entry $entries { lindex $entry 0 }]
  set middles [lmap entry $entries { expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0} }]
  set registers [llength [lsearch -all -index 2 $entries register]]
  set sram_lates [lmap entry [lsearch -all -inline -index 2 $entries SRAM] { lindex $entry 0 }]
  set earliest [lindex $lates 0]
  set latest [lindex $lates end]
  set line [format "clock %s: %d registers, %d SRAM clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $title $registers [llength $sram_lates] $earliest $latest [expr {$latest - $earliest}]]
  if {[llength $sram_lates] > 0} {
    append line [format ", SRAM clock pins %.3f to %.3f" \
      [tcl::mathfunc::min {*}$sram_lates] [tcl::mathfunc::max {*}$sram_lates]]
  }
  set middle_low [tcl::mathfunc::min {*}$middles]
  set middle_high [tcl::mathfunc::max {*}$middles]
  set lines [list $line \
    [format "midway %s: insertion %.3f to %.3f ns, skew %.3f ns" \
      $title $middle_low $middle_high [expr {$middle_high - $middle_low}]] \
    "latest $title: [sink_names [lreverse [lrange $entries end-2 end]]]" \
    "earliest $title: [sink_names [lrange $entries 0 2]]"]
  foreach line $lines {
    puts $line
    puts $report $line
  }
}

set all {}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    puts "clock $corner $clock: no sinks"
    puts $report "clock $corner $clock: no sinks"
    continue
  }
  report_sinks $report "$corner $clock" [dict get $arrivals $clock]
  lappend all {*}[dict get $arrivals $clock]
}
if {[llength $all] > 0} {
  report_sinks $report "$corner both" $all
}

puts $report "end of report: [expr {[llength $sinks] / 2}] sinks, $unclocked unclocked"
close $report
