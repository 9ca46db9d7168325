#!/usr/bin/env python3
"""SLVT share of the standard cells at each level, from the DEF of its latest database."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "flow" / "checks"))
from check_floorplan import PLATFORM, Layout, Library  # noqa: E402
from latest import BUILD, Failure, latest_def  # noqa: E402

LEVELS = ["pau_tile", "pau_top"]
LIMIT_PCT = 32.0

# Fillers, decaps and taps are physical only and are not counted as cells.
PHYSICAL = {"CORE SPACER", "CORE WELLTAP"}


def share(level, library):
    stage, path = latest_def(level)
    layout = Layout(path, library)
    cells = 0
    slvt = 0
    for name, component in layout.components.items():
        master = library.masters.get(component["master"])
        if master is None:
            raise Failure(f"{level}: no LEF for master {component['master']} of {name}")
        if not master["class"].startswith("CORE") or master["class"] in PHYSICAL:
            continue
        cells += 1
        slvt += component["master"].endswith("_SL")
    if cells == 0:
        raise Failure(f"{level}: no standard cells in {path}")
    return stage, cells, slvt


def main():
    lefs = sorted((PLATFORM / "lef").glob("*.lef"))
    tile_lef = BUILD / "pau_top" / "views" / "pau_tile.lef"
    misses = 0
    try:
        if not lefs:
            raise Failure(f"no LEF files in {PLATFORM / 'lef'}")
        if not tile_lef.is_file():
            raise Failure(f"missing {tile_lef}")
        library = Library(lefs + [tile_lef])
        figures = [(level,) + share(level, library) for level in LEVELS]
    except (Failure, OSError, AttributeError, KeyError, ValueError) as failure:
        print(f"check-slvt FAIL: {failure}")
        sys.exit(1)

    for level, stage, cells, slvt in figures:
        percent = 100.0 * slvt / cells
        verdict = "ok" if percent <= LIMIT_PCT else "MISS"
        misses += percent > LIMIT_PCT
        print(f"{verdict} {level} {stage}: {slvt} of {cells} cells SLVT, {percent:.1f}% (at most {LIMIT_PCT:.0f}%)")
    summary = ", ".join(f"{level} {100.0 * slvt / cells:.1f}%" for level, stage, cells, slvt in figures)
    print(f"check-slvt {'FAIL' if misses else 'PASS'}: SLVT share {summary}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
