#!/usr/bin/env python3
"""Planted bad inputs for the fill stages' own guards: each must stop its stage, and a clean input must not.

The front-end fill guard is given a fill region with one shape beyond the die's inner edge, one with a shape
beside an SRAM outline, and a clean one. The fill rule generator is given a space to metal below the kit's.
Prints one line a case and exits non-zero when a guard passes a bad input or stops a good one."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import klayout.db as db  # noqa: E402

import fill_front  # noqa: E402

failures = []


def expect(name, stops, action):
    try:
        action()
        stopped, message = False, "no stop"
    except SystemExit as stop:
        stopped, message = stop.code not in (None, 0), str(stop.code)
    verdict = "PASS" if stopped == stops else "FAIL"
    print(f"{verdict} {name}: {'stopped' if stopped else 'went on'} ({message})")
    if stopped != stops:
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
def generate(*options):
    output = ROOT / "build" / "fill_guards" / "rules.json"
    output.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "fill_rules.py"), str(output), *options],
                            text=True, capture_output=True)
    if result.returncode:
        sys.exit(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else result.returncode)


expect("metal fill rules as used", False, generate)
expect("metal fill rules with Metal2 fill 0.05 um from metal", True, lambda: generate("--space", "Metal2=0.05"))

if failures:
    print(f"FAIL fill guards: {', '.join(failures)}")
    sys.exit(1)
print("PASS fill guards: 5 of 5 cases")
