#!/usr/bin/env python3
"""Copy a SPEF with the capacitance of the listed nets scaled by one factor"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    names = {}
    scaled = set()
    nets = 0
    section = None
    scale = False
    with open(arguments.source) as source, open(arguments.output, "w") as output:
        for number, line in enumerate(source, 1):
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: {arguments.source}:{number}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                nets += 1
                scale = name in wanted
                if scale:
                    scaled.add(name)
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * arguments.factor:g}\n"
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*INDUC")):
                section = "net"
            elif line.startswith("*END"):
                section = None
                scale = False
            elif section == "cap" and scale and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: {arguments.source}:{number}: unparsed line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
                line = " ".join(fields) + "\n"
            output.write(line)

    if nets == 0:
        sys.exit(f"scale_spef: {arguments.source} holds no nets")
    # The estimate leaves out clock nets while the clocks are ideal.
    print(f"scale_spef: {len(scaled)} nets scaled by {arguments.factor}, {len(wanted - scaled)} listed nets not estimated")


if __name__ == "__main__":
    main()
