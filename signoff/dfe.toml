include = "signoff/dfe.limits.toml"
design = "design.json"
patience = 4

# clk and aclk come from one source and are edge-aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/dfe/synth.v"
def = "build/dfe/final.def"
gds = "build/dfe/final.gds"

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

# The project's own checks, each seen to fail on a damaged input
[[fault]]
name = "pin_on_wrong_edge"
needs = ["build/dfe/6_detail_place.def"]
build = "python3 tests/faults/move_pin.py build/dfe/6_detail_place.def"
command = "python3 scripts/check_floorplan.py build/dfe/6_detail_place.def"
says = "FAIL pins"

[[fault]]
name = "negative_flow_slack"
needs = ["build/dfe/6_detail_place.odb.log"]
build = "python3 tests/faults/negative_slack.py build/dfe/6_detail_place.odb.log"
command = "python3 scripts/check_flow_slack.py build/dfe/6_detail_place.odb.log signoff/pending"
says = "FAIL negative setup slack"

[[fault]]
name = "scan_enable_lost"
needs = ["build/dfe/6_detail_place.v"]
build = "python3 tests/faults/scan_enable_lost.py build/dfe/6_detail_place.v"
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
