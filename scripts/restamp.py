#!/usr/bin/env python3
"""Dates every committed, unmodified file by its last commit, so that a fresh checkout beside an
older build folder rebuilds only the stages whose inputs changed in content."""

import os
import subprocess
import sys


def main():
    modified = set(subprocess.run(["git", "ls-files", "-m"], capture_output=True, text=True, check=True).stdout.split())
    log = subprocess.run(["git", "log", "--format=@%ct", "--name-only", "HEAD"],
                         capture_output=True, text=True, check=True).stdout
    dated = {}
    stamp = None
    for line in log.splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dated:
            dated[line] = stamp
    count = 0
    for path in subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split():
        if path in modified or path not in dated or not os.path.exists(path):
            continue
        os.utime(path, (dated[path], dated[path]))
        count += 1
    print(f"{count} files dated by their last commit, {len(modified)} modified files left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
