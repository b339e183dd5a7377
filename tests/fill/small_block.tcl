# Small routed block for the fill stages' guards: two buffers between two ports on the block's views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set work [file dirname [file normalize $::env(STAGE_OUTPUT)]]
file mkdir $work
set netlist [open $work/small_block.v w]
puts $netlist "module dfe (input in, output out);
  wire middle;
  sg13g2_buf_1 first (.A(in), .X(middle));
  sg13g2_buf_1 second (.A(middle), .X(out));
endmodule"
close $netlist
read_verilog $work/small_block.v
link_design dfe

initialize_floorplan -die_area {0 0 60 60} -core_area {10 10 50 50} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal4
place_inst -name first -location {15 15.12} -status PLACED
place_inst -name second -location {40 41.58} -status PLACED

set_routing_layers -signal Metal2-Metal5
global_route
detailed_route
write_db $::env(STAGE_OUTPUT)
