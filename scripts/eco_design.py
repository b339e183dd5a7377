#!/usr/bin/env python3
"""Design description of a patched copy, with its paths from the project's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the copy's design.json")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="the copy's folder")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        design = json.load(source)
    prefix = arguments.prefix.rstrip("/") + "/"
    try:
        design["files"] = [prefix + name for name in design["files"]]
        design["model"] = prefix + design["model"]
        bench = design["bench"]
        bench["files"] = [prefix + name for name in bench["files"]]
        bench["data"] = [prefix + name for name in bench["data"]]
        # The bench reads its cases from the copy
        bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases/" for entry in bench["plusargs"]]
    except KeyError as missing:
        print(f"FAIL {arguments.source}: no {missing}")
        sys.exit(1)
    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
