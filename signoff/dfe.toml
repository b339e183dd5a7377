include = ["signoff/dfe.limits.toml", "signoff/dfe.sources.toml"]
design = "design.json"
patience = 4

# clk and aclk come from one source and are edge-aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/dfe/synth.v"
def = "build/dfe/final.def"
gds = "build/dfe/final.gds"

# Every echo of the echo case found at its lag
[[goal]]
figure = "bench_echo_lags_matched"
min = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Scan inputs in functional mode reach only the scan multiplexers, which scan_en holds off, so they keep
# half a period of the clock as their budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

# The memory self-test's start and results are clk ports of the production tester or the chip's test
# controller, with half a period each way (the interface, Memory self-test)
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The project's own checks, each seen to fail on a damaged input
[[fault]]
name = "pin_on_wrong_edge"
needs = ["build/dfe/6_detail_place.def"]
build = "python3 tests/faults/move_pin.py build/dfe/6_detail_place.def"
command = "python3 scripts/check_floorplan.py build/dfe/6_detail_place.def"
says = "FAIL pins"

[[fault]]
name = "collar_off_its_registers"
needs = ["build/dfe/6_detail_place.def"]
build = "python3 tests/faults/collar_moved.py build/dfe/6_detail_place.def"
command = "python3 scripts/check_floorplan.py build/dfe/6_detail_place.def"
says = "FAIL self-test collar H2"

[[fault]]
name = "negative_flow_slack"
needs = ["build/dfe/9_detail_route.odb.log"]
build = "python3 tests/faults/negative_slack.py build/dfe/9_detail_route.odb.log"
command = "python3 scripts/check_flow_slack.py build/dfe/9_detail_route.odb.log /dev/null"
says = "FAIL negative setup slack"

[[fault]]
name = "scan_enable_lost"
needs = ["build/dfe/final.v"]
build = "python3 tests/faults/scan_enable_lost.py build/dfe/final.v"
command = "make scan-sim"
says = "chain 4 broken"

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/reset_removed.py rtl/dfe_axil_slave.sv"
command = "make reset-sim"
says = "unknown control output at"

# The kit's extra DRC rules run on one core and take over an hour at this size; the main rules run in full
[decks]
extra_rules = false

# Resets: each is asserted asynchronously and released through two stages on each clock
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clocking.u_clk_reset.first_stage", "u_clocking.u_clk_reset.second_stage"]
reason = "rst_n clears the clk reset synchronizer, which releases on the second clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["aresetn"]
to = ["u_clocking.u_aclk_reset.first_stage", "u_clocking.u_aclk_reset.second_stage"]
reason = "aresetn clears the aclk reset synchronizer, which releases on the second aclk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clocking.u_aclk_datapath_hold.first_stage", "u_clocking.u_aclk_datapath_hold.second_stage"]
reason = "rst_n clears the aclk synchronizer that gates the slave's ready outputs, which releases on the second aclk edge"

# Synchronized copies of each reset, asserted and released on clock edges, for the flops read across domains
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_clocking.u_aclk_datapath.first_stage", "u_clocking.u_clk_datapath.first_stage"]
reason = "rst_n seen on each clock through two stages"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["aresetn"]
to = ["u_clocking.u_aclk_axi.first_stage", "u_clocking.u_clk_axi.first_stage"]
reason = "aresetn seen on each clock through two stages"

# In shift mode scan_en switches, so the synchronizers' functional inputs are live there too
[[crossing]]
scheme = "synchroniser"
modes = ["shift"]
from = ["rst_n"]
to = ["u_clocking.u_aclk_datapath.first_stage", "u_clocking.u_clk_datapath.first_stage"]
reason = "rst_n seen on each clock through two stages; with scan_en low between shifts the first stage takes it"

[[crossing]]
scheme = "synchroniser"
modes = ["shift"]
from = ["aresetn"]
to = ["u_clocking.u_aclk_axi.first_stage", "u_clocking.u_clk_axi.first_stage"]
reason = "aresetn seen on each clock through two stages; with scan_en low between shifts the first stage takes it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the aclk flops to the clk flops"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the interface ignores the byte-address bits of the 32-bit registers and tdata bits 15 to 10 of a sample"

# Synthesis joined head-return registers of the history that are equal in every reachable state; the
# equivalence of the routed netlist with the RTL is proved, and what they feed rests on random runs
[[retimed]]
registers = ["u_history.fb_head*", "u_history.return_byte*", "u_history.return_port*"]
reason = "synthesis merges the history's head-return registers that are equal from reset on"

[[fault]]
name = "late_clock"
needs = ["build/dfe/7_clock_tree.odb.log"]
build = "python3 tests/faults/late_clock.py build/dfe/7_clock_tree.odb.log"
command = "python3 scripts/check_clock_tree.py build/dfe/7_clock_tree.odb.log"
says = "FAIL slow: insertion"

[[fault]]
name = "late_routed_clock"
needs = ["build/dfe/clock/routed_slow.rpt", "build/dfe/clock/routed_fast.rpt"]
build = "python3 tests/faults/late_routed_clock.py build/dfe/clock/routed_slow.rpt"
command = "python3 scripts/check_routed_clock.py build/dfe/clock/routed_slow.rpt build/dfe/clock/routed_fast.rpt"
says = "FAIL slow clk: insertion"

[[fault]]
name = "metal5_straps_lost"
needs = ["build/dfe/6_detail_place.def"]
build = "python3 tests/faults/metal5_straps_lost.py build/dfe/6_detail_place.def"
command = "python3 scripts/check_floorplan.py build/dfe/6_detail_place.def"
says = "FAIL grid Metal5 straps"

[[fault]]
name = "ground_straps_lost"
needs = ["build/dfe/final.def"]
build = "python3 tests/faults/ground_straps_lost.py build/dfe/final.def"
command = "python3 scripts/power_sources.py build/dfe/final.def -o /dev/null"
says = "FAIL VSS: no TopMetal1 strap"

[[fault]]
name = "handoff_topmetal2_blocked"
needs = ["build/dfe/handoff/dfe.lef", "build/dfe/handoff/dfe.v"]
build = "python3 tests/faults/handoff_topmetal2_blocked.py build/dfe/handoff/dfe.lef"
command = "python3 scripts/check_handoff.py build/dfe/handoff --only lef"
says = "FAIL lef: TopMetal2 carries"

[[fault]]
name = "handoff_arc_dropped"
needs = ["build/dfe/handoff/dfe.v"]
build = "python3 tests/faults/handoff_arc_dropped.py build/dfe/handoff/dfe_func_slow.lib"
command = "python3 scripts/check_handoff.py build/dfe/handoff --only liberty"
says = "FAIL liberty func slow: input s_axis_tvalid"

[[fault]]
name = "handoff_model_drift"
needs = ["build/dfe/handoff/dfe.v"]
build = "python3 tests/faults/handoff_model_drift.py build/dfe/handoff_work/readback/probe_model_func_slow.txt"
command = "python3 scripts/check_handoff.py build/dfe/handoff --only readback --readback build/dfe/handoff_work/readback"
says = "FAIL model func slow: late at m_axis_tvalid"

[[fault]]
name = "handoff_model_short"
needs = ["build/dfe/handoff/dfe.v"]
build = "python3 tests/faults/handoff_model_short.py build/dfe/handoff_work/readback/probe_model_func_fast.txt"
command = "python3 scripts/check_handoff.py build/dfe/handoff --only readback --readback build/dfe/handoff_work/readback"
says = "FAIL model func fast: late at m_axis_tvalid does not bound the flat netlist"

[[fault]]
name = "unrouted_net"
needs = ["build/dfe/final.def"]
build = "python3 tests/faults/unrouted_net.py build/dfe/final.def"
command = "python3 scripts/check_routed.py build/dfe/final.def"
says = "FAIL unrouted nets"

[[fault]]
name = "supply_pin_unconnected"
needs = ["build/dfe/final.def"]
build = "python3 tests/faults/supply_pin_unconnected.py build/dfe/final.def"
command = "python3 scripts/check_routed.py build/dfe/final.def"
says = "FAIL supply pins"

[[fault]]
name = "router_violation"
needs = ["build/dfe/9_detail_route.odb.log"]
build = "python3 tests/faults/router_violation.py build/dfe/9_detail_route.odb.log"
command = "grep -q '^router violations: 0$' build/dfe/9_detail_route.odb.log || { grep '^router violations' build/dfe/9_detail_route.odb.log; exit 1; }"
says = "router violations: 1"

[[fault]]
name = "trunk_rule_removed"
needs = ["build/dfe/final.def"]
build = "python3 tests/faults/trunk_rule_removed.py build/dfe/final.def"
command = "python3 scripts/check_clock_trunks.py build/dfe/final.def signoff/pending"
says = "trunk nets without the rule clock_trunk"

[[fault]]
name = "routed_tdata_bit_inverted"
needs = ["build/dfe/final.v", "build/dfe/final.odb", "build/dfe/spef/final_slow.spef"]
build = "python3 tests/faults/tdata_bit_inverted.py build/dfe/final.v"
command = "make netlist-sim NETLIST_CASES=workload"
says = "symbol 0 is 0x1ccb/00, expected 0x1cc3/00"

[[fault]]
name = "clock_port_net_off_rule"
needs = ["build/dfe/final.def"]
build = "python3 tests/faults/clock_port_net_off_rule.py build/dfe/final.def"
command = "python3 scripts/check_clock_trunks.py build/dfe/final.def signoff/pending"
says = "FAIL clock port net clk:"

[[fault]]
name = "em_narrow_wire"
needs = ["build/dfe/final.def", "build/dfe/spef/final_slow.spef"]
build = "python3 tests/faults/em_narrow_wire.py build/dfe/final.def"
command = "python3 scripts/check_em.py build/dfe/final.def build/dfe/spef/final_slow.spef"
says = "FAIL electromigration"

[[fault]]
name = "crosstalk_negative"
needs = ["build/dfe/crosstalk/func_slow.rpt", "build/dfe/crosstalk/func_fast.rpt", "build/dfe/crosstalk/shift_slow.rpt", "build/dfe/crosstalk/shift_fast.rpt"]
build = "python3 tests/faults/crosstalk_negative.py build/dfe/crosstalk/func_slow.rpt"
command = "python3 scripts/check_crosstalk.py build/dfe/crosstalk/func_slow.rpt build/dfe/crosstalk/func_fast.rpt build/dfe/crosstalk/shift_slow.rpt build/dfe/crosstalk/shift_fast.rpt"
says = "FAIL func slow setup: bound slack"

[[fault]]
name = "pn511_old_generator"
build = "python3 tests/faults/pn511_old_model.py model/dfe_model.py"
command = "python3 model/check_model.py"
says = "FAIL PN511 begins with the standard's 32 values"

[[fault]]
name = "pn511_old_generator_in_rtl"
build = "python3 tests/faults/pn511_reversed.py rtl/dfe_estimator.sv"
fails = "bench"
