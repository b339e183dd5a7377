#!/usr/bin/env python3
"""dfe_history as Yosys reads it, with refill_symbol cut open, and the comparisons of the refill_symbol miter."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

CLUSTERS = 3
MACRO = "dfe_sram_2p_512x16"
# The wrapper is read with its kit macro as a Liberty cell and then made a black box, because the older
# Verilog frontend cannot read the wrapper's constant arrays.
MACRO_LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                     "RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib")
REGISTER = "refill_symbol"


def fail(message):
    print(f"FAIL refill_symbol copy: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: refill_symbol_copy.py FOLDER")
    out = Path(sys.argv[1]).resolve()
    root = Path(__file__).resolve().parents[2]
    out.mkdir(parents=True, exist_ok=True)

    # The macros are cut out, so that the miter drives their read data and compares their inputs. The cut
    # leaves the register's output as the port refill_symbol and what the module reads of it as the input
    # refill_symbol_i, its own hold path included.
    script = "; ".join([
        f"read_liberty -lib {MACRO_LIBERTY}",
        f"read_slang {root}/rtl/{MACRO}.sv {root}/rtl/dfe_history.sv --top dfe_history -G CLUSTERS={CLUSTERS}"
        " --keep-hierarchy",
        f"blackbox {MACRO}*",
        "hierarchy -top dfe_history", "proc", "opt_clean",
        f"expose -evert -sep _ dfe_history/t:{MACRO}*",
        f"expose -cut -sep _ dfe_history/w:{REGISTER}",
        "rename dfe_history dfe_history_cut",
        f"write_json {out}/cut.json",
        f"write_verilog -noattr {out}/dfe_history_cut.v",
    ])
    log = out / "copy.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"yosys stopped, see {log}")
    module = json.loads((out / "cut.json").read_text())["modules"]["dfe_history_cut"]

    ports = module["ports"]
    if ports.get(REGISTER, {}).get("direction") != "output" or ports.get(f"{REGISTER}_i", {}).get("direction") != "input":
        fail(f"the cut gave no ports {REGISTER} and {REGISTER}_i")

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index, len(net["bits"]))

    # every flip-flop bit but those of the cut register, and every memory word
    wires = {}
    for cell_name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                fail(f"flip-flop {cell_name} drives a bit without a name")
            name, index, width = names[bit]
            if name != REGISTER:
                wires.setdefault(name, (width, set()))[1].add(index)
    if not wires:
        fail("no flip-flops found")
    state = []
    for name, (width, indices) in sorted(wires.items()):
        if len(indices) == width:
            state.append(f"kept.{name} == free.{name}")
        else:
            state += [f"kept.{name}[{index}] == free.{name}[{index}]" for index in sorted(indices)]
    for name, memory in sorted(module.get("memories", {}).items()):
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            state.append(f"kept.{name}[{word}] == free.{name}[{word}]")

    outputs = [f"kept.{port} == free.{port}" for port, info in ports.items()
               if info["direction"] == "output" and port != REGISTER]
    lines = ["// Written by tests/reset/refill_symbol_copy.py from rtl/dfe_history.sv", "",
             "  logic outputs_equal;", "  logic state_equal;", "",
             "  assign outputs_equal = " + " &&\n    ".join(f"({term})" for term in outputs) + ";",
             "  assign state_equal = " + " &&\n    ".join(f"({term})" for term in state) + ";"]
    (out / "miter.svh").write_text("\n".join(lines) + "\n")
    print(f"dfe_history_cut: {len(outputs)} outputs and {len(state)} state terms compared")


if __name__ == "__main__":
    main()
