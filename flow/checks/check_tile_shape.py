#!/usr/bin/env python3
"""Utilization and aspect of pau_tile from the DEF of its latest database."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "flow" / "checks"))
from check_floorplan import PLATFORM, Layout, Library, area  # noqa: E402
from latest import Failure, latest_def  # noqa: E402

# The outline is sized for 54% from the synthesized area, and the later stages add buffers,
# resized cells and the clock tree, so the band reaches further above the target than below it.
UTILIZATION_PCT = (50.0, 62.0)
ASPECT = (1.35, 1.65)


def measure():
    lefs = sorted((PLATFORM / "lef").glob("*.lef"))
    if not lefs:
        raise Failure(f"no LEF files in {PLATFORM / 'lef'}")
    library = Library(lefs)
    stage, path = latest_def("pau_tile")
    layout = Layout(path, library)
    if not layout.rows:
        raise Failure(f"no rows in {path}")

    # cells, taps and macros; fillers and decaps are left out
    used = 0.0
    for name, component in layout.components.items():
        master = library.masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for master {component['master']} of {name}")
        if component["at"] is None:
            raise Failure(f"{name} is not placed")
        if master["class"] != "CORE SPACER":
            used += area(layout.box(name, library))
    core = layout.core()
    width, height = core[2] - core[0], core[3] - core[1]
    return stage, width, height, 100.0 * used / area(core)


def main():
    try:
        stage, width, height, utilization = measure()
    except (Failure, OSError, AttributeError, KeyError, ValueError) as failure:
        print(f"check-tile-shape FAIL: {failure}")
        sys.exit(1)

    aspect = width / height
    misses = []
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        misses.append(f"utilization {utilization:.1f}% is outside {UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        misses.append(f"aspect {aspect:.3f} is outside {ASPECT[0]} to {ASPECT[1]}")
    for miss in misses:
        print(f"MISS {miss}")
    figures = f"pau_tile {stage}: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.1f}%"
    print(f"check-tile-shape {'FAIL' if misses else 'PASS'}: {figures}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
