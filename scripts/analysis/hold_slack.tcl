# Hold slack of every endpoint near the repair margin, on a routed database and its extracted parasitics
# SPEF_STEM names the parasitics (stem_slow.spef, stem_fast.spef). BOUND=1 reads them at the crosstalk bound
# as the repairs do: early arrivals without coupling, late ones with every coupling counted twice, and from
# SPEF_LATE if it is set (the ECO stage's parasitics with the fill grounded).

source flow/common.tcl

set ::clock_tree_built 1
foreach corner $timing_corners {
  if {$::env(BOUND)} {
    read_spef -corner $corner -min -coupling_reduction_factor 0 $::env(SPEF_STEM)_$corner.spef
    set late_stem [expr {[info exists ::env(SPEF_LATE)] ? $::env(SPEF_LATE) : $::env(SPEF_STEM)}]
    read_spef -corner $corner -max -coupling_reduction_factor 2 ${late_stem}_$corner.spef
  } else {
    read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
  }
}
read_timing_setup

# One line an endpoint, worst over both modes: endpoint pin, startpoint, slack, launch clock arrival, data
# arrival, required time
set out [open $::env(STAGE_OUTPUT) w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                    -slack_max $::env(SLACK_MAX)] {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path_end slack]
  puts $out [format "%s %s %.4f %.4f %.4f %.4f" [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] $slack $launch $arrival [expr {$arrival - $slack}]]
}
close $out
