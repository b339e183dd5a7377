# Port figures of the block, taken alike from its timing model and from the routed netlist

# Probe constraints: a mode's delivered constraints with every port budget at zero and no uncertainty, so that a
# port's slack gives its own setup, hold and clock-to-output times. The drivers are left out as in the model.
proc write_probe_sdc {delivered probe} {
  set source_file [open $delivered]
  set lines [split [read $source_file] \n]
  close $source_file
  set grade [file join [file dirname [file normalize $delivered]] grade.tcl]

  set clocks {}
  set kept {}
  foreach line $lines {
    if {[regexp {^set (\w+) \[list -clock (\w+) -reference_pin } $line -> variable clock]} {
      dict set clocks $variable $clock
      continue
    }
    if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      dict for {variable clock} $clocks {
        set line [string map [list "{*}\$$variable" "-clock $clock"] $line]
      }
      regsub -all {(-max|-min)\s+[0-9.]+} $line {\1 0.0} line
      if {[string first "\{*\}" $line] >= 0} {
        error "$delivered: a port budget names a reference that the probe cannot replace: $line"
      }
    }
    regsub {^source \[file join \[file dirname \[info script\]\] grade\.tcl\]$} $line "source {$grade}" line
    lappend kept $line
  }
  if {![dict size $clocks]} {
    error "$delivered: no port budget with a reference pin"
  }

  set output [open $probe w]
  puts $output [join $kept \n]
  close $output
}

# One line a port, check and capture clock: setup and hold at an input (ns before and after the clock edge at
# the block's pin), the late and early clock-to-output time at an output. The port budgets are zero and no path
# from a port shares clock cells with its capture, so the figures need no uncertainty or reconvergence terms.
proc report_port_figures {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }

  set output [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      continue
    }
    set direction [get_property $port direction]
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8]
      } else {
        set check [expr {$check eq "setup" ? "late" : "early"}]
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8]
      }

      # Worst figure for each capture clock
      set worst {}
      foreach end $ends {
        set clock [$end target_clk]
        if {$clock eq "" || $clock eq "NULL"} {
          continue
        }
        set clock [get_name $clock]
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {[$end margin] * 1e9}]
        switch $check {
          setup { set figure [expr {$arrival - $latency + $margin}] }
          hold { set figure [expr {$latency - $arrival + $margin}] }
          late { set figure $arrival }
          early { set figure [expr {-$arrival}] }
        }
        if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
          dict set worst $clock $figure
        }
      }
      dict for {clock figure} $worst {
        if {$check eq "early"} {
          set figure [expr {-$figure}]
        }
        puts $output [format "%s %s %s %s %.4f" $direction $name $clock $check $figure]
      }
    }
  }
  close $output
}

# Second point of the port figures, away from the first entries of the model's tables: slower edges at every input,
# the clock pins included, and a heavier load at every output
proc set_probe_edges {} {
  set_input_transition 0.3 [all_inputs]
  set_load 0.05 [all_outputs]
}
