#!/usr/bin/env python3
"""Check that each design description lists existing files and every RTL file of its level."""

import argparse
import json
import pathlib
import sys

# Simulation models of kit cells, which no design lists: synthesis and the
# sign-off take the kit's own cell
CELL_MODELS = {"rtl/common/clock_gate_cell.sv"}

# RTL folders that each top must take whole
LEVELS = {
    "umnak_lane": ["rtl/lane"],
    "umnak_mod": ["rtl/common", "rtl/lane", "rtl/top"],
}


def problems(path):
    design = json.loads(pathlib.Path(path).read_text())
    top = design["top"]
    files = design["files"]
    if top not in LEVELS:
        yield f"{path}: unknown top {top}"
        return
    for name in files:
        if not pathlib.Path(name).is_file():
            yield f"{path}: {name} does not exist"
    if len(set(files)) != len(files):
        yield f"{path}: a file is listed twice"
    for folder in LEVELS[top]:
        for source in sorted(pathlib.Path(folder).glob("*.sv")):
            if str(source) in CELL_MODELS:
                if str(source) in files:
                    yield f"{path}: {source} is a cell model and must not be listed"
            elif str(source) not in files:
                yield f"{path}: {source} is not listed"
    if files and pathlib.Path(files[-1]).stem != top:
        yield f"{path}: the top's own file should come last"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+")
    options = parser.parse_args()
    found = [problem for path in options.designs for problem in problems(path)]
    for problem in found:
        print(problem)
    print(f"{len(options.designs)} design files checked, {len(found)} problems")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
