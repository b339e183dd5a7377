# Port figures of the routed block that its timing model must bound, at one corner in one mode

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir handoff_probe.tcl]

set corner $::env(CORNER)
set corner_names {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
if {![dict exists $corner_names $corner]} {
  error "no corner $corner: slow or fast"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

set_thread_count $::env(THREADS)

# The kit's views
set handoff_dir $::env(HANDOFF_DIR)
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
# The flow platform's cell views, which sign-off times with
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_${corner}_$sram_corner.lib
}

# The delivered netlist and parasitics, which the chip times flat
# They leave out the antenna diodes of the routed database, which the model was written from, so an input's own
# figures differ by some 0.3 ps between the two.
read_verilog $handoff_dir/dfe.v
link_design dfe
read_spef $handoff_dir/dfe_$corner.spef

# Derates of the constraints, kept as they are set
# The chip derates the model's clock-to-output arcs as one data cell, so the derates that the block gives its
# clock cells apart from its data cells must go into the arcs.
set constraint_derates {}
rename set_timing_derate constraint_timing_derate
proc set_timing_derate {args} {
  lappend ::constraint_derates $args
  constraint_timing_derate {*}$args
}

# The mode's delivered constraints with every port budget at zero, as the read-back times them
set ::clock_tree_built 1
set probe [file rootname $::env(STAGE_OUTPUT)].sdc
write_probe_sdc $handoff_dir/dfe_$::env(MODE).sdc $probe
read_sdc $probe

# Derate of a data cell on each side, from the design-wide settings
set cell_derate {early 1.0 late 1.0}
foreach call $constraint_derates {
  set side ""
  set kinds {}
  set paths {clock data}
  set values {}
  foreach word $call {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -clock { set paths clock }
      -data { set paths data }
      -cell_delay - -net_delay - -cell_check { lappend kinds $word }
      -rise - -fall { error "derate of one edge alone, which the bounds do not follow: $call" }
      default { lappend values $word }
    }
  }
  if {[llength $values] != 1} {
    error "derate of single objects, which the bounds do not follow: $call"
  }
  if {"data" in $paths && ([llength $kinds] == 0 || "-cell_delay" in $kinds)} {
    dict set cell_derate $side [lindex $values 0]
  }
}
puts "data cell derates: early [dict get $cell_derate early], late [dict get $cell_derate late]"

proc constraint_derates {} {
  unset_timing_derate
  foreach call $::constraint_derates {
    constraint_timing_derate {*}$call
  }
}

# Every cell and wire derated as the chip derates the model's arcs
proc model_derates {} {
  unset_timing_derate
  constraint_timing_derate -early [dict get $::cell_derate early]
  constraint_timing_derate -late [dict get $::cell_derate late]
}

# Latest and earliest arrival at each output from each clock, for each edge at the output, from the clock's edge.
# An output that the mode leaves without an early budget (scan_out in func) still has its arc in the model.
proc output_arrivals {} {
  set arrivals {}
  foreach port [get_ports -filter "direction == output" *] {
    foreach edge {rise fall} {
      foreach {side pick} {max max min min} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained \
                       -group_path_count 100000 -endpoint_path_count 8] {
          set clock [$end source_clk]
          if {$clock eq "" || $clock eq "NULL"} {
            continue
          }
          set key [list [get_full_name $port] [get_name $clock] $edge $side]
          set arrival [expr {[[$end path] arrival] * 1e9}]
          if {[dict exists $arrivals $key]} {
            set arrival [expr "${pick}($arrival, [dict get $arrivals $key])"]
          }
          dict set arrivals $key $arrival
        }
      }
    }
  }
  return $arrivals
}

set output [open $::env(STAGE_OUTPUT) w]

# Edge rates of the model's tables: the clock's in its clock-to-output tables and in its setup and hold tables, and
# each input's own in its setup and hold tables, which differ from input to input
set slew_lines [split [exec python3 [file join [file dirname $flow_dir] scripts handoff_bounds.py] slews $::env(MODEL)] \n]
lassign $slew_lines output_slews related_slews
set input_slews {}
foreach line [lrange $slew_lines 2 end] {
  dict set input_slews [lindex $line 0] [lrange $line 1 end]
}
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_names]
set data_ports {}
foreach port [get_ports -filter "direction == input" *] {
  if {[dict exists $input_slews [get_full_name $port]]} {
    dict set data_ports [get_full_name $port] $port
  }
}
if {[dict size $data_ports] != [dict size $input_slews]} {
  error "the model has check tables at inputs that the netlist lacks"
}

# Clock-to-output arcs at each clock edge rate
# The shift is in the model's own units, before the chip's derate of the arc.
foreach slew $output_slews {
  set_input_transition $slew $clock_ports
  constraint_derates
  set block [output_arrivals]
  model_derates
  set model [output_arrivals]
  dict for {key arrival} $block {
    lassign $key port clock edge side
    if {![dict exists $model $key]} {
      error "no $side arrival at $port from $clock under the model's derates"
    }
    set check [expr {$side eq "max" ? "late" : "early"}]
    set derate [dict get $cell_derate $check]
    set shift [expr {($arrival - [dict get $model $key]) / $derate}]
    puts $output [format "%s %s %s %s %s %.6f" $check $port $clock $edge $slew $shift]
  }
}
constraint_derates

# Setup and hold at each input for each edge at the input, at every pair of edge rates, from the data's own edge as
# the model's tables count them. Each input takes the next of its own edge rates in each round.
set rounds [tcl::mathfunc::max {*}[lmap slews [dict values $input_slews] { llength $slews }]]
foreach clock_slew $related_slews {
  set_input_transition $clock_slew $clock_ports
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name slews} $input_slews {
      set data_slew [lindex $slews [expr {min($round, [llength $slews] - 1)}]]
      dict set round_slews $name $data_slew
      set_input_transition $data_slew [dict get $data_ports $name]
    }
    dict for {name port} $data_ports {
      set data_slew [dict get $round_slews $name]
      foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
          set worst {}
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
                         -endpoint_path_count 8] {
            set clock [$end target_clk]
            if {$clock eq "" || $clock eq "NULL"} {
              continue
            }
            set clock [get_name $clock]
            set arrival [expr {[[$end path] arrival] * 1e9}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set figure [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
              dict set worst $clock $figure
            }
          }
          dict for {clock figure} $worst {
            puts $output [format "%s %s %s %s %s %s %.6f" $check $name $clock $edge $clock_slew $data_slew $figure]
          }
        }
      }
    }
  }
}
close $output
