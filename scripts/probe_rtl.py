#!/usr/bin/env python3
"""Copy of an RTL tree with (* keep *) on chosen signals, so that synthesis leaves them as nets."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--keep", action="append", required=True,
                        help="module.signal whose declaration gets the attribute (repeat)")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    wanted = {}
    for item in args.keep:
        module, _, signal = item.partition(".")
        wanted.setdefault(module, set()).add(signal)

    os.makedirs(args.out, exist_ok=True)
    found = set()
    for path in args.files:
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        signals = wanted.get(module.group(1), set()) if module else set()
        for signal in sorted(signals):
            # a plain declaration of the signal alone: 'logic [..] name;'
            declaration = re.compile(r"^(\s*)(logic\b[^;=]*?\b" + re.escape(signal) + r"\s*;)", re.M)
            matches = declaration.findall(text)
            if len(matches) != 1:
                print(f"ERROR: {path}: {len(matches)} declarations of {signal}", file=sys.stderr)
                return 1
            text = declaration.sub(r"\1(* keep *) \2", text)
            found.add(f"{module.group(1)}.{signal}")
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)

    missing = sorted(set(args.keep) - found)
    if missing:
        print(f"ERROR: no declaration found for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
