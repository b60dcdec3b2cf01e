#!/usr/bin/env python3
"""Design descriptions of a patched copy of the tree, with every path leading into the copy."""

import argparse
import json
import os
import sys

SIZE_FILES = ["designs/balas_req_taps1.json", "designs/balas_req_taps3.json"]


def moved(path, tree):
    return os.path.join(tree, path)


def rewrite(design, tree, grade):
    design = json.loads(json.dumps(design))
    design["files"] = [moved(path, tree) for path in design["files"]]
    design["inc"] = [moved(path, tree) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, tree) for path in bench["files"]]
    bench["inc"] = [moved(path, tree) for path in bench["inc"]]
    bench["data"] = [moved(path, tree) for path in bench["data"]]

    # The bench reads its vectors from the project's root unless it is told another folder
    cases = moved("tests/cases", tree)
    if cases not in bench["data"]:
        raise ValueError("the bench's data must hold tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    # The flow's settings and constraints are release 1.0's, which the patches leave alone, unless a
    # speed grade brings its own period, settings and functional constraints
    design["model"] = moved(design["model"], tree)
    if grade.period_ns is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = grade.period_ns
            clock["target_ns"] = grade.period_ns
        design["flow"] = {"config": grade.flow_config, "sdc": [grade.sdc]}
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True, help="folder for design.json and designs/")
    parser.add_argument("--period-ns", type=float, help="a speed grade's clock period")
    parser.add_argument("--flow-config", help="the speed grade's flow settings")
    parser.add_argument("--sdc", help="the speed grade's functional constraints")
    arguments = parser.parse_args()
    if arguments.period_ns is not None and not (arguments.flow_config and arguments.sdc):
        parser.error("a period needs the grade's --flow-config and --sdc")

    os.makedirs(os.path.join(arguments.out, "designs"), exist_ok=True)
    for source, target in [("design.json", "design.json")] + [(path, path) for path in SIZE_FILES]:
        with open(os.path.join(arguments.tree, source)) as handle:
            design = json.load(handle)
        with open(os.path.join(arguments.out, target), "w") as handle:
            json.dump(rewrite(design, arguments.tree, arguments), handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
