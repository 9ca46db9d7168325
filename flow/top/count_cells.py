"""Count the top's own cells in a synthesized netlist, apart from tiles and macros.

    python3 flow/top/count_cells.py build/pau_top/synth.v
"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def main():
    text = open(sys.argv[1]).read()
    masters = Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    kinds = Counter()
    for master, count in masters.items():
        if master == "pau_tile":
            kinds["tiles"] += count
        elif master.startswith(("fakeram", "fakeregfile")):
            kinds["macros"] += count
        elif "_ASAP7_75t_" in master:
            kinds["cells"] += count
            if master.startswith(("DFF", "SDF", "DHL", "DLL")):
                kinds["flops"] += count
            elif master.startswith(("BUF", "HB", "TIE")):
                kinds["buffers_ties"] += count
            elif master.startswith("ICG"):
                kinds["clock_gates"] += count
            vt = master.rsplit("_", 1)[1]
            kinds[f"vt_{vt}"] += count
        else:
            sys.exit(f"count_cells: unknown master {master}")
    for key in ("cells", "flops", "clock_gates", "buffers_ties", "macros", "tiles"):
        print(f"{key} {kinds[key]}")
    print(f"logic_cells {kinds['cells'] - kinds['buffers_ties']}")
    for key in sorted(k for k in kinds if k.startswith("vt_")):
        print(f"{key} {kinds[key]}")


main()
