#!/usr/bin/env python3
"""Copies of one RTL module as Yosys reads it, with and without one of the surviving mutants of run 6."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLUSTERS = 3

# The sign-off draws its mutants from the RTL as Yosys reads it, so the copies are made from that reading.
# A lost reset is a flip-flop whose asynchronous load is cut, so it loads its next value at every clock
# edge, in reset as well. Deleting the reset assignment in the source gives another mutant, because the
# reading then holds the register while the reset is asserted. The line is that of the cell's source, as
# the run record gives it.
MUTANTS = {
    "10": {
        "module": "dfe_input",
        "source": "rtl/dfe_input.sv",
        "line": 118,
        "change": "select",
        "register": "stepping",
        "select": "shift",
    },
    "92": {
        "module": "dfe_placement",
        "source": "rtl/dfe_placement.sv",
        "line": 416,
        "change": "reset",
        "register": "announce_replaced",
    },
    "95": {
        "module": "dfe_history",
        "source": "rtl/dfe_history.sv",
        "line": 372,
        "change": "reset",
        "register": "refill_stage_valid",
        "element": "refill_stage_valid[0]",
        "loads": "refill_active",
        "macro": "dfe_sram_2p_512x16",
        "beside": ["rtl/dfe_reset_sync.sv"],
    },
}


def fail(message):
    print(f"FAIL mutate: {message}")
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"yosys stopped, see {log}")


def kit_macro_liberty(wrapper):
    """The typical Liberty view of the kit macro inside a wrapper, whose name it carries."""
    macro = {"dfe_sram_2p_512x16": "RM_IHPSG13_2P_512x16_c2_bm_bist"}.get(wrapper)
    if macro is None:
        fail(f"no kit macro known for {wrapper}")
    path = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                f"{macro}_typ_1p20V_25C.lib")
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_commands(mutant, root):
    commands = []
    sources = f"{root}/{mutant['source']}"
    if "macro" in mutant:
        # The wrapper is read with its kit macro as a Liberty cell and then made a black box: the older
        # Verilog frontend cannot read the wrapper's constant arrays.
        commands.append(f"read_liberty -lib {kit_macro_liberty(mutant['macro'])}")
        sources = f"{root}/rtl/{mutant['macro']}.sv {sources}"
    commands.append(f"read_slang {sources} --top {mutant['module']} -G CLUSTERS={CLUSTERS} --keep-hierarchy")
    if "macro" in mutant:
        # One copy of the wrapper each instance, named after it
        commands.append(f"blackbox {mutant['macro']}*")
    commands += [f"hierarchy -top {mutant['module']}", "proc", "opt_clean"]
    if "macro" in mutant:
        # The macros are cut out, so that the miter drives their read data and compares their inputs.
        commands.append(f"expose -evert -sep _ {mutant['module']}/t:{mutant['macro']}*")
    return commands


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index, len(net["bits"]))
    return names


def find_cell(mutant, module):
    names = bit_names(module)
    wire = mutant["register"]
    flops = []
    for name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        q_bits = cell["connections"]["Q"]
        if all(names.get(bit, ("",))[0] == wire for bit in q_bits):
            flops.append((name, cell))

    if mutant["change"] == "reset":
        if "loads" in mutant:
            flops = [(name, cell) for name, cell in flops
                     if [names.get(bit, ("",))[0] for bit in cell["connections"]["D"]] == [mutant["loads"]]]
        found = [(name, cell) for name, cell in flops if cell["type"] == "$aldff"]
    else:
        found = []
        for _, flop in flops:
            for name, cell in module["cells"].items():
                if (cell["type"] == "$mux" and cell["connections"]["Y"] == flop["connections"]["D"]
                        and names.get(cell["connections"]["S"][0], ("",))[0] == mutant["select"]):
                    found.append((name, cell))

    if len(found) != 1:
        fail(f"{len(found)} cells match mutant on {wire} in {mutant['module']}, expected exactly one")
    name, cell = found[0]
    source = cell["attributes"].get("src", "")
    if not re.search(rf"{re.escape(Path(mutant['source']).name)}:{mutant['line']}\.", source.split("|")[-1]):
        fail(f"cell {name} comes from {source}, not from line {mutant['line']}")
    return name, cell, names


def state_lines(module, names, mutated_bits):
    # every flip-flop bit and memory word but the mutated bit, compared by name
    wires = {}
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            for bit in cell["connections"]["Q"]:
                if bit in mutated_bits:
                    continue
                if bit not in names:
                    fail(f"flip-flop bit {bit} has no name")
                name, index, width = names[bit]
                wires.setdefault(name, (width, set()))[1].add(index)
    terms = []
    for name, (width, indices) in sorted(wires.items()):
        if len(indices) == width:
            terms.append(f"original.{name} == mutant.{name}")
        else:
            terms += [f"original.{name}[{index}] == mutant.{name}[{index}]" for index in sorted(indices)]
    for name, memory in sorted(module.get("memories", {}).items()):
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            terms.append(f"original.{name}[{word}] == mutant.{name}[{word}]")
    return terms


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=Path)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    arguments = parser.parse_args()
    mutant = MUTANTS[arguments.mutant]
    module_name = mutant["module"]
    out = arguments.out.resolve()
    root = arguments.root.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # the module as read, and the cell to change
    read = "; ".join(read_commands(mutant, root))
    yosys(f"{read}; write_json {out}/read.json", out / "read.log")
    module = json.loads((out / "read.json").read_text())["modules"][module_name]
    cell_name, cell, names = find_cell(mutant, module)

    if mutant["change"] == "reset":
        if int(str(cell["parameters"]["ALOAD_POLARITY"]), 2) != 0:
            fail(f"{cell_name} loads on a high reset")
        change = f"cd {module_name}; connect -port {cell_name} ALOAD 1'1; cd ..; " \
                 f"opt_dff -nodffe -nosdff {module_name}/c:{cell_name}"
        mutated_bits = set(cell["connections"]["Q"])
        register = mutant.get("element", mutant["register"])
        described = f"reset of {register} lost ({cell_name}, {cell['attributes']['src'].split('/')[-1]})"
    else:
        # The reading leaves don't-care values in the branches that the outer condition rules out, and the
        # mutant reaches them. They are set to 0, which gives the behaviour of run 6: stepping low from reset on.
        change = f"mutate -mode inv -module {module_name} -cell {cell_name} -port S -portbit 0; " \
                 f"setundef -zero {module_name}"
        mutated_bits = set()
        register = mutant["register"]
        described = (f"select {mutant['select']} of the next {register} inverted "
                     f"({cell_name}, {cell['attributes']['src'].split('|')[-1].split('/')[-1]})")

    # both copies pass through the same reading, so that they differ in the one cell alone
    for copy, edit in (("original", ""), ("mutant", change + "; ")):
        if copy == "original" and mutant["change"] == "select":
            continue
        yosys(f"{read}; {edit}write_json {out}/{copy}.json; rename {module_name} {module_name}_{copy}; "
              f"write_verilog -noattr {out}/{module_name}_{copy}.v", out / f"{copy}.log")
    changed = json.loads((out / "mutant.json").read_text())["modules"][module_name]["cells"]
    if mutant["change"] == "reset" and changed.get(cell_name, {}).get("type") != "$dff":
        fail(f"{cell_name} is no plain flip-flop in the mutant copy")
    if mutant["change"] == "select":
        select = changed[cell_name]["connections"]["S"]
        if not any(other["type"] == "$not" and other["connections"]["Y"] == select for other in changed.values()):
            fail(f"the select of {cell_name} is not inverted in the mutant copy")

    if mutant["change"] == "select":
        # a second top that instantiates the mutant copy
        top = (root / "rtl/dfe.sv").read_text()
        for pattern, replacement in ((r"^module dfe #\(", "module dfe_mutant #("),
                                     (rf"^  {module_name} u_", f"  {module_name}_mutant u_")):
            top, count = re.subn(pattern, replacement, top, flags=re.M)
            if count != 1:
                fail(f"'{pattern}' found {count} times in rtl/dfe.sv, expected once")
        (out / "dfe_mutant.sv").write_text(top)
    else:
        terms = state_lines(module, names, mutated_bits)
        outputs = [f"original.{port} == mutant.{port}" for port, info in module["ports"].items()
                   if info["direction"] == "output"]
        q = cell["connections"]["Q"][0]
        name, index, width = names[q]
        flop = name if width == 1 else f"{name}[{index}]"
        lines = [f"// Written by tests/mutants/mutate.py for mutant {arguments.mutant}: {described}", "",
                 "  logic outputs_equal;", "  logic state_equal;", "  logic mutated_original;",
                 "  logic mutated_mutant;", "",
                 "  assign outputs_equal = " + " &&\n    ".join(f"({term})" for term in outputs) + ";",
                 "  assign state_equal = " + " &&\n    ".join(f"({term})" for term in terms) + ";",
                 f"  assign mutated_original = original.{flop};", f"  assign mutated_mutant = mutant.{flop};"]
        (out / "miter.svh").write_text("\n".join(lines) + "\n")

    for source in mutant.get("beside", []):
        shutil.copyfile(root / source, out / Path(source).name)
    (out / "mutant.txt").write_text(f"mutant {arguments.mutant}: {described}\n")
    print(f"mutant {arguments.mutant}: {described}")


if __name__ == "__main__":
    main()
