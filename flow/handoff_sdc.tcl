# Constraints of one mode as the chip takes them, for the routed netlist and its SPEF

source [file join [file dirname [info script]] common.tcl]

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_timing_setup

set source_file [open $::env(SDC_FILE)]
set text [read $source_file]
close $source_file

# Port budgets
# The mode's constraints place them after the mean clock arrival through a procedure of the sign-off tool, which the
# chip does not have. The register clock pin that the procedure picks with both corners loaded is written in.
set found [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {![llength $found]} {
  error "$::env(SDC_FILE) names no at_mean_arrival budget"
}
foreach {line variable clock} $found {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin: is the clock propagated?"
  }
  set pin [get_full_name [lindex $reference $at+1]]
  puts "$clock budgets from $pin"
  set fixed "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set text [string map [list $line $fixed] $text]
}

# Edits of the source text, each of which must match exactly once
proc replace_once {pattern replacement} {
  upvar text text
  if {[regsub -all -line $pattern $text $replacement text] != 1} {
    error "$::env(SDC_FILE): '$pattern' must match exactly one line"
  }
}
replace_once {^source /opt/signoff/sdc\.tcl\n} {}
replace_once {^source flow/grade\.tcl$} {source [file join [file dirname [info script]] grade.tcl]}

# The routed block always has its clock trees
set propagation {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}}
if {[regsub $propagation $text {\1} text] != 1} {
  error "$::env(SDC_FILE): the clock propagation block has changed"
}

set mode [file rootname [file tail $::env(SDC_FILE)]]
set header "# dfe $mode mode, for timing the routed netlist dfe.v with its SPEF at either corner
# Port budgets count from the register clock pin nearest the mean clock arrival of the routed block at both
# corners. The long-life grade is sourced from grade.tcl beside this file, and must stay there.
"
set output [open $::env(STAGE_OUTPUT) w]
puts -nonewline $output "$header[regsub {^#[^\n]*\n} $text {}]"
close $output
