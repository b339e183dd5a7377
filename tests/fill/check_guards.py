#!/usr/bin/env python3
"""Planted bad inputs for the fill stages' own guards: each must stop its stage, and a clean input must not.

The front-end fill guard is given a fill region with one shape beyond the die's inner edge, one with a shape
beside an SRAM outline, and a clean one. The fill rule generator is given a space to metal below the kit's.
On a small routed block, the metal fill stage is given rules that also fill TopMetal2, and the extraction a
database without fill, from which it must write no grounded-fill parasitics. Prints one line a case and exits
non-zero when a guard passes a bad input, stops a good one, or stops a bad one for another reason."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import klayout.db as db  # noqa: E402

import fill_front  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", type=Path, default=ROOT / "build" / "fill_guards", help="folder for the cases' files")
WORK = parser.parse_args().work.resolve()
WORK.mkdir(parents=True, exist_ok=True)

failures = []
cases = 0


def expect(name, stops, action, says=None):
    global cases
    cases += 1
    try:
        action()
        stopped, message = False, "no stop"
    except SystemExit as stop:
        stopped, message = stop.code not in (None, 0), str(stop.code)
    verdict = "PASS" if stopped == stops and not (stopped and says and says not in message) else "FAIL"
    print(f"{verdict} {name}: {'stopped' if stopped else 'went on'} ({message})")
    if verdict == "FAIL":
        failures.append(name)


# Front-end fill: a 1000 um die, inner edge 5 um in, one SRAM at (200, 200) to (400, 300), margin 2 um (in nm)
inner = db.Box(5000, 5000, 995000, 995000)
macros = [db.Box(200000, 200000, 400000, 300000)]
margin = 2000
clean = db.Region(db.Box(10000, 10000, 11000, 11000)) + db.Region(db.Box(500000, 500000, 501000, 501000))
stray = clean + db.Region(db.Box(2000, 500000, 3000, 501000))
at_sram = clean + db.Region(db.Box(401000, 250000, 402000, 251000))
expect("front fill clean", False, lambda: fill_front.check_fill(clean, 1, inner, macros, margin))
expect("front fill beyond the die's inner edge", True, lambda: fill_front.check_fill(stray, 1, inner, macros, margin))
expect("front fill beside an SRAM", True, lambda: fill_front.check_fill(at_sram, 5, inner, macros, margin))


# Metal fill rules: the generator must refuse a space to metal below the kit's minimum
RULES = WORK / "rules.json"


def generate(*options):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "fill_rules.py"), str(RULES), *options],
                            text=True, capture_output=True)
    if result.returncode:
        sys.exit(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else result.returncode)


expect("metal fill rules as used", False, generate)
expect("metal fill rules with Metal2 fill 0.05 um from metal", True, lambda: generate("--space", "Metal2=0.05"))


# Layout stages on a small routed block, with the layout tool's command from the make flow
def run_layout(script, log, **settings):
    layout = os.environ.get("LAYOUT")
    if not layout:
        sys.exit("no layout command in LAYOUT: run make fill-guards")
    with open(log, "w") as stream:
        result = subprocess.run(f"{layout} {script}", shell=True, cwd=ROOT, env=dict(os.environ, **settings),
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def last_error(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith(("Error", "FAIL"))]
    return (errors or lines or ["empty log"])[-1]


def fill_stage(rules, output):
    output.unlink(missing_ok=True)
    log = output.with_suffix(".log")
    status = run_layout("flow/fill.tcl", log, FILL_RULES=str(rules), STAGE_INPUT=str(BLOCK), STAGE_OUTPUT=str(output))
    if status or not output.is_file():
        sys.exit(last_error(log))


def extraction(database, folder):
    """Stops unless the stage wrote both grounded-fill parasitics; writing either counts as going on."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    log = folder / "extract.log"
    status = run_layout("flow/extract.tcl", log, STAGE_INPUT=str(database), STAGE_OUTPUT=str(folder / "final_slow.spef"))
    written = sorted(path.name for path in folder.glob("final_fill_*.spef"))
    if written and (status or len(written) < 2):
        return
    if status or not written:
        sys.exit(last_error(log) if status else "exit 0 without the grounded-fill parasitics")


BLOCK = WORK / "small_block.odb"
if run_layout("tests/fill/small_block.tcl", WORK / "small_block.log", STAGE_OUTPUT=str(BLOCK)) or not BLOCK.is_file():
    print(f"FAIL fill guards: no small block ({last_error(WORK / 'small_block.log')})")
    sys.exit(1)

# Rules that also fill TopMetal2, which belongs to the chip
planted = json.loads(RULES.read_text())
planted["layers"]["TopMetal2"] = dict(planted["layers"]["TopMetal1"], name="TopMetal2")
PLANTED = WORK / "rules_topmetal2.json"
PLANTED.write_text(json.dumps(planted, indent=2) + "\n")

FILLED = WORK / "small_block_filled.odb"
expect("metal fill with rules that fill TopMetal2", True, lambda: fill_stage(PLANTED, WORK / "small_block_topmetal2.odb"),
       says="fill shapes on TopMetal2")
expect("metal fill with the rules as used", False, lambda: fill_stage(RULES, FILLED))
expect("extraction of a database without fill", True, lambda: extraction(BLOCK, WORK / "spef_without_fill"),
       says="the database holds no fill")
expect("extraction of the filled database", False, lambda: extraction(FILLED, WORK / "spef_filled"))

if failures:
    print(f"FAIL fill guards: {', '.join(failures)}")
    sys.exit(1)
print(f"PASS fill guards: {cases} of {cases} cases")
