#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view's size, sha256, source and maker, and the read-back results"""

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("pau_tile", "pau_top")
CORNERS = ("SS", "TT", "FF")

# file, source in the level's build folder, maker
VIEWS = [
    ("{level}.gds", "final.gds", "copy of the flow's stream (make {short}-gds)"),
    ("{level}.lef", {"pau_tile": "views/pau_tile.lef", "pau_top": "final.odb"},
     {"pau_tile": "copy of flow/tile/views.tcl's abstract (make tile-views)", "pau_top": "flow/handoff/abstract.tcl"}),
] + [
    (f"{{level}}_{corner}.lib", {"pau_tile": f"views/pau_tile_{corner}.lib", "pau_top": "final.odb"},
     {"pau_tile": "copy of flow/tile/views.tcl's model (make tile-views)", "pau_top": "flow/handoff/model.tcl"})
    for corner in CORNERS
] + [
    (f"{{level}}_{corner}_early.lib", {"pau_tile": f"views/pau_tile_{corner}_early.lib", "pau_top": "final.odb"},
     {"pau_tile": "copy of flow/tile/views.tcl's early model (make tile-views)",
      "pau_top": "flow/handoff/model.tcl, early model"})
    for corner in CORNERS
] + [
    ("{level}.v", "final.v", "copy of flow/common/final.tcl's netlist"),
    ("{level}.spef", "final.spef", "copy of flow/common/final.tcl's extraction"),
    ("{level}_func.sdc", "final.odb", "flow/handoff/constraints.tcl from constraints/{level}_func.sdc"),
    ("{level}_shift.sdc", "final.odb", "flow/handoff/constraints.tcl from constraints/{level}_shift.sdc"),
]
CHECKS = [f"abstract_{level}.txt" for level in LEVELS] + [f"timing_{level}.txt" for level in LEVELS]

NOT_COMPARED = """\
Not compared or not produced:
- The GDS files are copies of the flow's streams and are not read back here.
- The netlists are read back only through their port lists and the SDC read-back (every object that
  an SDC names is found in the netlist). They carry no supply connections.
- Each SPEF is read only by the layout side of the timing read-back.
- The Liberty views' input arcs are compared at the picked ports only (the worst of each kind and
  clock), their clock-to-output arcs at every output, all without OCV derates and clock
  uncertainty, which the views do not contain. The late views serve the max analysis and the
  early views (_early.lib) the min analysis, with read_liberty -min or a scene's -liberty_min. An
  early view keeps the late view's output transition tables, so the receiving side's early delays
  follow the output slew of the late path. The views model the functional mode only and carry no
  power.
- pau_top's views and its layout's own timing both see the tiles through pau_tile's Liberty views,
  so the top's read-back cannot find an error of those views inside the top. The tile's own
  read-back covers them.
- One SPEF serves every corner: the ASAP7 platform of this flow has one set of extraction rules, a
  single RC corner, so there is no RC spread between SS, TT and FF.
- The LEF abstracts carry no antenna data.
- The SRAM macros are the platform's abstract models (fakeram, fakeregfile): the GDS holds empty
  cells for them, and every timing figure that passes through them is an estimate.
- pau_top's LEF keeps a rectangular SIZE. Its L outline is the OBS on every used layer less the
  notch, and the notch is an OBS of its own on M1 to M9, as LEF 5.8 has no L-shaped outline that
  the ASAP7 technology LEF can carry.
"""


class ManifestError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", "-C", ROOT] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        # A run with --record rewrites runs/signoff.csv: name each tracked file that differs.
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
        if changed:
            commit += " with changes to " + ", ".join(changed)
        rows = []
        for level in LEVELS:
            short = level.split("_")[1]
            for name, source, maker in VIEWS:
                source = source[level] if isinstance(source, dict) else source
                maker = maker[level] if isinstance(maker, dict) else maker
                relative = f"{level}/{name.format(level=level)}"
                path = os.path.join(arguments.handoff, relative)
                if not os.path.isfile(path):
                    raise ManifestError(f"{path} is missing")
                rows.append((relative, os.path.getsize(path), digest(path), f"{level}/{source}",
                             maker.format(level=level, short=short)))
        databases = []
        for level in LEVELS:
            path = os.path.join(arguments.build, level, "final.odb")
            if not os.path.isfile(path):
                raise ManifestError(f"{path} is missing")
            databases.append((f"{level}/final.odb", os.path.getsize(path), digest(path)))
        results = []
        for name in CHECKS:
            path = os.path.join(arguments.handoff, "checks", name)
            if not os.path.isfile(path):
                raise ManifestError(f"{path} is missing")
            with open(path) as handle:
                lines = handle.read().splitlines()
            if not lines or not lines[-1].endswith(": PASS"):
                raise ManifestError(f"{path} does not end in PASS")
            results.append((name, lines))
    except ManifestError as error:
        print(f"manifest: FAIL: {error}")
        sys.exit(1)

    text = ["Balchik-PAU hand-off views for chip integration", "",
            f"commit {commit}",
            "Written by flow/handoff/manifest.py (make handoff-views). Every view is made from its level's",
            "final database below; 'source' names the file that it was copied or written from.", "",
            "Final databases:"]
    text += [f"  {path:22}  {size:>11}  {sha}" for path, size, sha in databases]
    text += ["", "Views:", f"  {'file':30}  {'bytes':>11}  {'sha256':64}  {'source':36}  made by"]
    text += [f"  {path:30}  {size:>11}  {sha}  {source:36}  {maker}" for path, size, sha, source, maker in rows]
    text += ["", "Read-back checks (make handoff-check; reports in checks/):"]
    for name, lines in results:
        text.append(f"  {name}:")
        if name.startswith("abstract"):
            kept = [line for line in lines[1:] if line.startswith("  ") and not line.startswith("  M")]
        else:
            kept = [line for line in lines[1:]
                    if any(words in line for words in (".sdc:", "ports picked", "every output", "arcs compared",
                                                       "largest difference in ps"))]
        text += [f"  {line}" for line in kept]
        text.append(f"    {lines[-1]}")
    text += ["", NOT_COMPARED]
    manifest = os.path.join(arguments.handoff, "MANIFEST.txt")
    with open(manifest, "w") as handle:
        handle.write("\n".join(text))
    print(f"manifest: {manifest}, {len(rows)} views, commit {commit}")


main()
