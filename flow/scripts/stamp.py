#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or settings has changed.

    stamp.py build/pau_tile/floorplan.stamp --var utilization=54 build/pau_tile/synth.v flow/tile/floorplan.tcl
"""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_intermixed_args()

    lines = [f"var {setting}" for setting in args.var]
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest} {os.path.relpath(path)}")
    text = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    scratch = stamp.with_name(stamp.name + ".new")
    scratch.write_text(text)
    scratch.replace(stamp)
    print(f"stamp: {os.path.relpath(stamp)} changed")


if __name__ == "__main__":
    main()
