#!/usr/bin/env python3
"""Tables of the integration notes from a release build"""

import argparse
import os
import re
import statistics
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("pau_top", "pau_tile")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_reg")
TABLES = ("pins", "supplies", "clocks", "readback")
GENERATOR = "flow/handoff/notes.py (make integration-notes)"
RECORDED_FIGURES = "runs/signoff.csv"


class NotesError(Exception):
    pass


def shown(path):
    """A path inside the checkout as the checkout names it, any other in full"""
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def read(path):
    if not os.path.isfile(path):
        raise NotesError(f"{shown(path)} is missing")
    with open(path) as handle:
        return handle.read()


def number(value):
    return f"{value:,.1f}" if abs(value) >= 1000 else f"{value:.1f}"


def table(header, rows):
    """A reStructuredText simple table; cells may hold several lines"""
    rows = [[cell if isinstance(cell, list) else [str(cell)] for cell in row] for row in rows]
    widths = [max(len(line) for cell in [[name]] + [row[index] for row in rows] for line in cell)
              for index, name in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        for index in range(max(len(cell) for cell in row)):
            cells = [cell[index] if index < len(cell) else "" for cell in row]
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# manifest

def read_manifest(path, commit):
    """The commit that the views were written from, and the final databases they came from"""
    lines = read(path).splitlines()
    found = [line.split(None, 1)[1] for line in lines if line.startswith("commit ")]
    if len(found) != 1:
        raise NotesError(f"{shown(path)}: {len(found)} commit lines, expected one")
    # A run with --record writes its figures to runs/signoff.csv before its hand-off step, and no
    # view reads that file: a commit with that change alone is the commit the views came from.
    match = re.fullmatch(r"([0-9a-f]{40})(?: with changes to (.+))?", found[0])
    changed = match.group(2).split(", ") if match and match.group(2) else []
    if match is None or any(name != RECORDED_FIGURES for name in changed):
        raise NotesError(f"{shown(path)}: the views were written from '{found[0]}', not from a clean commit")
    written = match.group(1)
    if not written.startswith(commit):
        raise NotesError(f"{shown(path)}: the views were written from {written[:12]}, not from {commit}")
    if "Final databases:" not in lines:
        raise NotesError(f"{shown(path)}: no list of final databases")
    databases = {}
    for line in lines[lines.index("Final databases:") + 1:]:
        match = re.fullmatch(r"  (\S+/final\.odb)\s+(\d+)\s+([0-9a-f]{64})", line)
        if match is None:
            break
        databases[match.group(1)] = (int(match.group(2)), match.group(3))
    if sorted(databases) != sorted(f"{level}/final.odb" for level in LEVELS):
        raise NotesError(f"{shown(path)}: final databases {' '.join(sorted(databases)) or 'none'}, "
                         f"expected one of each level")
    return written, databases


def same_databases(views_manifest, views_commit, run_manifest, commit):
    """Views of a later commit stand for a run only if they were written from the run's own databases"""
    _, written_from = read_manifest(views_manifest, views_commit)
    _, released = read_manifest(run_manifest, commit)
    for name, (size, digest) in sorted(released.items()):
        if written_from[name] != (size, digest):
            raise NotesError(f"{shown(views_manifest)}: {name} is not the one of {shown(run_manifest)} "
                             f"(sha256 {written_from[name][1][:12]} against {digest[:12]})")


# LEF

def read_lef(path, level):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not re.search(rf"^MACRO {level}$", text, re.M) or size is None:
        raise NotesError(f"{shown(path)}: no MACRO {level} with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        if use is None or direction is None:
            raise NotesError(f"{shown(path)}: pin {name} has no USE or DIRECTION")
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and layer is not None:
                shapes.append((layer, *map(float, words[1:5])))
            elif words[:1] not in (["DIRECTION"], ["USE"], ["PORT"], ["END"]):
                raise NotesError(f"{shown(path)}: pin {name}, unparsed line '{line.strip()}'")
        if use.group(1) not in ("SIGNAL", "POWER", "GROUND"):
            raise NotesError(f"{shown(path)}: pin {name} has USE {use.group(1)}, which the tables do not place")
        if not shapes:
            raise NotesError(f"{shown(path)}: pin {name} has no shape")
        pins[name] = {"use": use.group(1), "direction": direction.group(1), "shapes": shapes}
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins) or not pins:
        raise NotesError(f"{shown(path)}: {declared} PIN statements, {len(pins)} read")
    return {"path": path, "width": width, "height": height, "pins": pins}


def side_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = [name for name, touches in (("west", x1 == 0), ("east", abs(x2 - width) < 1e-6),
                                        ("south", y1 == 0), ("north", abs(y2 - height) < 1e-6)) if touches]
    return edges[0] if len(edges) == 1 else None


def pin_label(names):
    bases = {re.sub(r"\[\d+\]$", "", name) for name in names}
    if len(names) == 1:
        return names[0]
    if len(bases) == 1:
        return f"{bases.pop()}[*]"
    return f"{names[0].split('_')[0]}_*"


def pin_groups(lef):
    """{(side, layer): [(label, positions)]}: pins of one prefix, or of one bus where another group
    lies between them"""
    sides = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        edges = {side_of(shape, lef["width"], lef["height"]) for shape in pin["shapes"]}
        if len(layers) != 1 or len(edges) != 1 or None in edges:
            raise NotesError(f"{shown(lef['path'])}: pin {name} is not on one edge and one layer")
        side = edges.pop()
        _, x1, y1, x2, y2 = pin["shapes"][0]
        position = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
        sides.setdefault((side, layers.pop()), []).append((position, name))
    grouped = {}
    for key, pins in sides.items():
        runs = []
        for position, name in sorted(pins):
            prefix = name.split("_")[0]
            if runs and runs[-1][0] == prefix:
                runs[-1][1].append((position, name))
            else:
                runs.append((prefix, [(position, name)]))
        groups = {}
        for prefix, members in runs:
            whole = sum(1 for other, _ in runs if other == prefix) == 1
            for position, name in members:
                label = prefix if whole else re.sub(r"\[\d+\]$", "", name)
                groups.setdefault(label, []).append((position, name))
        grouped[key] = sorted(((pin_label([name for _, name in members]), [position for position, _ in members])
                               for members in groups.values()), key=lambda group: min(group[1]))
    return grouped


def span(axis, positions):
    low, high = min(positions), max(positions)
    return f"{axis} = {low:.2f}" if high - low < 0.005 else f"{axis} = {low:.2f} to {high:.2f}"


def pins_table(lefs):
    parts = []
    order = ("west", "south", "east", "north")
    for level in LEVELS:
        lef = lefs[level]
        grouped = pin_groups(lef)
        rows = []
        total = 0
        for side, layer in sorted(grouped, key=lambda key: (order.index(key[0]), key[1])):
            axis = "y" if side in ("west", "east") else "x"
            everything = []
            for label, positions in grouped[(side, layer)]:
                rows.append([side, layer, f"``{label}``", len(positions), span(axis, positions)])
                everything += positions
            rows.append([side, layer, "all", len(everything), span(axis, everything)])
            total += len(everything)
        bare = [side for side in order if side not in {side for side, _ in grouped}]
        parts.append(f"``{level}``, {total} signal pins, {lef['width']:.2f} x {lef['height']:.2f} um, "
                     f"from ``{shown(lef['path'])}``. Positions are pin centres in um from the "
                     f"block's south-west corner, and a row of a bus or prefix may enclose the pins of another."
                     + (f" The {' and '.join(bare)} edges carry no pin." if bare else ""))
        parts.append(table(["edge", "layer", "ports", "pins", "range (um)"], rows))
    return parts


def supplies_table(lefs, abstracts):
    rows = []
    for level in LEVELS:
        lef = lefs[level]
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            layers = sorted({shape[0] for shape in pin["shapes"]})
            reported = abstracts[level]["supplies"].get(name)
            if reported is None or reported["lef"] != len(pin["shapes"]):
                raise NotesError(f"{shown(lef['path'])}: {name} has {len(pin['shapes'])} shapes, the read-back "
                                 f"report counts {reported['lef'] if reported else 'none'}")
            xs = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in pin["shapes"]})
            widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
            rows.append([f"``{level}``", name, pin["use"].lower(), " ".join(layers), len(pin["shapes"]),
                         f"{', '.join(f'{width:.2f}' for width in widths)} um wide, x = {xs[0]:.2f} to {xs[-1]:.2f}",
                         f"{reported['over_straps']} of {reported['layout']}"])
        missing = set(abstracts[level]["supplies"]) - {name for name, pin in lef["pins"].items()
                                                       if pin["use"] in ("POWER", "GROUND")}
        if missing:
            raise NotesError(f"{shown(lef['path'])}: supply pins {' '.join(sorted(missing))} of the read-back "
                             f"report are not in the LEF")
    if not rows:
        raise NotesError("no supply pin in either LEF")
    return [table(["level", "net", "use", "layer", "shapes", "shapes' width and centres", "over the grid"], rows)]


# read-back reports
# Each line must match one of these, in the check scripts' current wording. Anything else stops
# the generator, so a changed report is seen rather than read as zero.

ARC_KINDS = {
    "setup": ("input setup", "input setup"),
    "hold": ("input hold", "input hold"),
    "c2o_max": ("clock to output, late", "late clock to output"),
    "c2o_min": ("clock to output, early", "early clock to output"),
}
OUTPUT_KINDS = ("c2o_max", "c2o_min")
VIEW_KINDS = {"late": ("setup", "c2o_max"), "early": ("hold", "c2o_min")}
ROWS = "|".join(row for row, _ in ARC_KINDS.values())
SUMMARIES = "|".join(summary for _, summary in ARC_KINDS.values())

TIMING_LINES = {
    "header": r"timing (\S+): Liberty views in a bench of one instance \((\d+) ports, clocks and loads of (\S+)\) "
              r"against (\S+) with (\S+), without OCV derates and clock uncertainty, tolerance (\S+) ps",
    "not_picked": r"  not picked, as their SDC exceptions time them otherwise: (.+)",
    "sdc": r"  (\S+\.sdc): (\d+) commands read with (\S+) in sta, (\d+) warnings \((\d+) s\)",
    "picked": r"  ports picked in the (\S+) view, the worst of each kind and clock: (.+)",
    "every_output": r"  clock to output, early and late, compared at every output \((\d+)\), inputs at the picked ports",
    "corner": r"  (\S+): (\S+\.lib) and, for the min analysis, (\S+\.lib) against the layout with (\d+) libraries "
              r"\((\d+) s\)",
    "exception": r"  (\S+) (setup|hold|c2o_max|c2o_min) (\S+) (rise|fall): timed by an SDC exception in the layout, "
                 r"not compared",
    "columns": r"  corner\s+arc\s+port\s+clock\s+edge\s+view ps\s+layout ps\s+view-layout",
    "arc": rf"  (\S+)\s+({ROWS})\s+(\S+)\s+(\S+)\s+(rise|fall)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+([+-]\d+\.\d)",
    "compared": r"  (\d+) arcs compared at (.+), the picked ones above, largest difference (\d+\.\d) ps",
    "largest": r"  (\S+) largest difference in ps: (.+)",
    "failure": r"  FAIL: (.+)",
    "verdict": r"timing (\S+): (.+)",
    "blank": r"",
}
PICK = rf"({ROWS}) (\S+) \((\S+)\)"
LARGEST = rf"({SUMMARIES}) (?:none|(\d+\.\d)(?: at (\S+))? \((\d+) arcs\))"

RECORD_LINES = {
    "arc": r"(setup|hold|c2o_max|c2o_min) (\S+) (\S+) (rise|fall) (-?\d+\.\d+)",
    "exception": r"exception (setup|hold|c2o_max|c2o_min) (\S+) (\S+) (rise|fall)",
    "end": r"end",
}

ABSTRACT_LINES = {
    "header": r"abstract (\S+): (\S+) against (\S+)",
    "outline": r"  outline: SIZE (\S+) x (\S+) um, die \((\S+), (\S+)\)-\((\S+), (\S+)\)",
    "signal": r"  signal pins: (\d+) in the layout, (\d+) in the LEF, (\d+) with the same shapes on (.+), "
              r"(\d+) with another direction",
    "supply": r"  supply pin (\S+): (\d+) shapes in the LEF, (\d+) in the layout, on (.+), (\d+) over straps of the grid",
    "layer": r"  (\S+): (\d+) OBS rectangles, core (covered|open), (\d+) of (\d+) wire points and (\d+) of (\d+) "
             r"grid shapes covered",
    "keep_out": r"  routing keep-out (\(\S+, \S+\)-\(\S+, \S+\)) on (.+): (obstructed in the LEF on each|open on .+)",
    "blockage": r"  placement blockage (\(\S+, \S+\)-\(\S+, \S+\)): (obstructed in the LEF on every layer from (\S+) "
                r"to (\S+)|open on .+)",
    "no_keep_out": r"  keep-outs: none in the layout",
    "failure": r"  FAIL: (.+)",
    "verdict": r"abstract: (.+)",
}


def parse_lines(path, patterns):
    """[(kind, groups)] for each line, or an error at the first line that no pattern takes"""
    parsed = []
    for number_, line in enumerate(read(path).splitlines(), 1):
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                parsed.append((kind, match.groups()))
                break
        else:
            raise NotesError(f"{shown(path)}:{number_}: unparsed line '{line}'")
    return parsed


def only(path, parsed, kind, what):
    found = [groups for found_kind, groups in parsed if found_kind == kind]
    if len(found) != 1:
        raise NotesError(f"{shown(path)}: {len(found)} {what} lines, expected one; the report is cut short "
                         f"or its format has changed")
    return found[0]


def kind_of(label, column):
    return next(kind for kind, labels in ARC_KINDS.items() if labels[column] == label)


def read_records(path):
    """arcs.tcl's records of one side at one corner: {(kind, port, clock, edge): ps} and the excepted arcs"""
    parsed = parse_lines(path, RECORD_LINES)
    if [kind for kind, _ in parsed].count("end") != 1 or parsed[-1][0] != "end":
        raise NotesError(f"{shown(path)}: does not close with its one end record; the records are cut short")
    arcs = {}
    for kind, groups in parsed:
        if kind == "arc":
            if groups[:4] in arcs:
                raise NotesError(f"{shown(path)}: {' '.join(groups[:4])} recorded twice")
            arcs[groups[:4]] = float(groups[4])
    return arcs, {groups for kind, groups in parsed if kind == "exception"}


def read_timing(path, records, level):
    """A level's timing read-back, checked against the arc records that it was made from"""
    parsed = parse_lines(path, TIMING_LINES)
    if not parsed or parsed[0][0] != "header" or parsed[-1][0] != "verdict":
        raise NotesError(f"{shown(path)}: does not run from its header line to its verdict; the report is cut short")
    header = only(path, parsed, "header", "header")
    verdict = only(path, parsed, "verdict", "verdict")
    if header[0] != level or verdict[0] != level:
        raise NotesError(f"{shown(path)}: a report of {header[0]}, expected {level}")
    failures = [groups[0] for kind, groups in parsed if kind == "failure"]
    if verdict[1] != "PASS" or failures:
        raise NotesError(f"{shown(path)}: the read-back did not pass ({verdict[1]})")
    only(path, parsed, "columns", "column header")
    outputs = int(only(path, parsed, "every_output", "every output")[0])
    compared = only(path, parsed, "compared", "arcs compared")
    sdcs = [groups for kind, groups in parsed if kind == "sdc"]
    corners = [groups[0] for kind, groups in parsed if kind == "corner"]
    if len(sdcs) != 2 or not corners or corners != compared[1].split():
        raise NotesError(f"{shown(path)}: {len(sdcs)} SDC read-backs and corners {' '.join(corners) or 'none'} "
                         f"against the summary's {compared[1]}; the report is cut short")
    excluded = set(" ".join(groups[0] for kind, groups in parsed if kind == "not_picked").split())

    picks = []
    for item in only(path, parsed, "picked", "ports picked")[1].split("; "):
        match = re.fullmatch(PICK, item)
        if match is None:
            raise NotesError(f"{shown(path)}: unparsed pick '{item}'")
        picks.append((kind_of(match.group(1), 0), match.group(2), match.group(3)))

    rows = {}
    for kind, groups in parsed:
        if kind == "arc":
            corner, label, port, clock, edge, view, layout, difference = groups
            rows[(corner, kind_of(label, 0), port, clock, edge)] = (float(view), float(layout), float(difference))
    largest = {}
    for kind, groups in parsed:
        if kind != "largest":
            continue
        items = groups[1].split(", ")
        matches = [re.fullmatch(LARGEST, item) for item in items]
        if len(items) != len(ARC_KINDS) or None in matches:
            raise NotesError(f"{shown(path)}: unparsed summary of {groups[0]} '{groups[1]}'")
        for match in matches:
            value, port, count = match.group(2, 3, 4)
            largest[(groups[0], kind_of(match.group(1), 1))] = (
                None if value is None else float(value), port, 0 if count is None else int(count))
    summaries = [groups[0] for kind, groups in parsed if kind == "largest"]
    if summaries != corners:
        raise NotesError(f"{shown(path)}: summaries of {' '.join(summaries) or 'no corner'}, "
                         f"corners {' '.join(corners)}")
    excepted = {(groups[0], groups[1], groups[2], groups[3]) for kind, groups in parsed if kind == "exception"}

    # Compare again from the records and see that the report's rows and summaries come out.
    result = {"tolerance": float(header[5]), "ports": int(header[1]), "outputs": outputs, "corners": corners,
              "arcs": int(compared[0]), "largest": float(compared[2]),
              "sdcs": [(name, int(count), int(warnings)) for name, count, _, warnings, _ in sdcs],
              "not_picked": sorted(excluded), "by_corner": {}}
    compared_all = {}
    for corner in corners:
        view_path = records(level, "view", corner)
        view, _ = read_records(view_path)
        layout, layout_excepted = read_records(records(level, "layout", corner))
        ports = {port for kind, port, _, _ in view if kind in OUTPUT_KINDS} - excluded
        if len(ports) != outputs:
            raise NotesError(f"{shown(view_path)}: {len(ports)} outputs, the report compares {outputs}")
        keys = [(kind, port, clock, edge) for kind, port, clock in picks if kind not in OUTPUT_KINDS
                for edge in ("rise", "fall")]
        keys += sorted({key for key in list(view) + list(layout) if key[0] in OUTPUT_KINDS and key[1] in ports})
        differences = {}
        matched = 0
        for key in keys:
            kind, port, clock, edge = key
            if key in layout_excepted:
                if (corner, kind, port, edge) not in excepted:
                    raise NotesError(f"{shown(path)}: {corner} {kind} {port} {edge} is excepted in the records, "
                                     f"not in the report")
                continue
            if key not in view and key not in layout:
                continue
            if key not in view or key not in layout:
                raise NotesError(f"{shown(path)}: {corner} {kind} {port} {clock} {edge} is on one side only, "
                                 f"which the read-back fails")
            differences[key] = view[key] - layout[key]
            shown_row = rows.pop((corner, kind, port, clock, edge), None)
            matched += shown_row is not None
            if shown_row is not None and (abs(shown_row[0] - view[key]) > 0.051 or
                                          abs(shown_row[1] - layout[key]) > 0.051):
                raise NotesError(f"{shown(path)}: {corner} {kind} {port} {edge} shows {shown_row[0]} and "
                                 f"{shown_row[1]} ps, the records {view[key]} and {layout[key]} ps")
        picked = [key for key in differences if (key[0], key[1], key[2]) in picks]
        if matched != len(picked):
            raise NotesError(f"{shown(path)}: {matched} rows at {corner} for the {len(picked)} arcs of the picked "
                             f"ports; the table is cut short")
        for kind in ARC_KINDS:
            found = {key: difference for key, difference in differences.items() if key[0] == kind}
            value, port, count = largest.get((corner, kind), (None, None, -1))
            worst = max(found, key=lambda key: abs(found[key])) if found else None
            if count != len(found) or (found and (value is None or abs(abs(found[worst]) - value) > 0.051)):
                raise NotesError(f"{shown(path)}: {corner} {ARC_KINDS[kind][1]} gives {value} ps over {count} arcs, "
                                 f"the records {f'{abs(found[worst]):.1f}' if found else 'none'} ps over {len(found)}")
            if kind in OUTPUT_KINDS and port is not None and not any(
                    key[1] == port and abs(abs(found[key]) - value) <= 0.051 for key in found):
                raise NotesError(f"{shown(path)}: {corner} {ARC_KINDS[kind][1]} largest at {port}, which the "
                                 f"records do not bear out")
        compared_all.update({(corner, *key): difference for key, difference in differences.items()})

        # what a hold check against the late view alone would see: its late output against the earliest
        late_for_hold = {key[1:]: view[key] - layout[("c2o_min", *key[1:])] for key in differences
                         if key[0] == "c2o_max" and ("c2o_min", *key[1:]) in differences}
        if not late_for_hold:
            raise NotesError(f"{shown(path)}: no output at {corner} with both a late and an early clock to output")
        worst = max(late_for_hold, key=late_for_hold.get)
        outputs_of = {name: [differences[key] for key in differences if key[0] == VIEW_KINDS[name][1]]
                      for name in VIEW_KINDS}
        result["by_corner"][corner] = {
            "views": {name: max(largest[(corner, kind)][0] or 0.0 for kind in kinds)
                      for name, kinds in VIEW_KINDS.items()},
            "outputs": {name: (min(values), max(values)) for name, values in outputs_of.items()},
            "late_for_hold": (late_for_hold[worst], worst[0]),
        }
    if rows:
        raise NotesError(f"{shown(path)}: rows {' '.join(' '.join(key) for key in sorted(rows))} were not compared "
                         f"by the records")
    overall = max(abs(difference) for difference in compared_all.values())
    if len(compared_all) != result["arcs"] or abs(overall - result["largest"]) > 0.051:
        raise NotesError(f"{shown(path)}: the summary gives {result['arcs']} arcs and {result['largest']} ps, the "
                         f"records {len(compared_all)} arcs and {overall:.1f} ps")
    return result


def read_abstract(path, level):
    parsed = parse_lines(path, ABSTRACT_LINES)
    if not parsed or parsed[0][0] != "header" or parsed[-1][0] != "verdict":
        raise NotesError(f"{shown(path)}: does not run from its header line to its verdict; the report is cut short")
    header = only(path, parsed, "header", "header")
    if header[0] != level:
        raise NotesError(f"{shown(path)}: a report of {header[0]}, expected {level}")
    verdict = only(path, parsed, "verdict", "verdict")
    if verdict[0] != "PASS" or any(kind == "failure" for kind, _ in parsed):
        raise NotesError(f"{shown(path)}: the read-back did not pass ({verdict[0]})")
    only(path, parsed, "outline", "outline")
    layout, lef, same, layers, turned = only(path, parsed, "signal", "signal pins")
    supplies = {}
    for kind, groups in parsed:
        if kind == "supply":
            name, in_lef, in_layout, on, over = groups
            supplies[name] = {"lef": int(in_lef), "layout": int(in_layout), "layers": on.split(),
                              "over_straps": int(over)}
    obstructed = [groups for kind, groups in parsed if kind == "layer"]
    keep_outs = [groups for kind, groups in parsed if kind in ("keep_out", "blockage", "no_keep_out")]
    if not supplies or not obstructed or not keep_outs:
        raise NotesError(f"{shown(path)}: {len(supplies)} supply pins, {len(obstructed)} layers and "
                         f"{len(keep_outs)} keep-out lines; the report is cut short")
    if int(layout) != int(lef) or int(same) != int(lef):
        raise NotesError(f"{shown(path)}: {layout} pins in the layout, {lef} in the LEF, {same} alike")
    return {"signal": int(lef), "same": int(same), "layers": layers.split(), "supplies": supplies,
            "obstructed": [layer for layer, _, core, *_ in obstructed if core == "covered"],
            "notch": [groups for kind, groups in parsed if kind == "keep_out"]}


def readback_table(timings, abstracts):
    rows = []
    for level in LEVELS:
        timing, abstract = timings[level], abstracts[level]
        loose = [name for name, supply in abstract["supplies"].items() if supply["over_straps"] != supply["layout"]]
        if loose:
            raise NotesError(f"{level}: supply pins {' '.join(loose)} are not all over the grid's straps")
        sdc = ", ".join(f"{name} {count} commands, {warnings} warnings" for name, count, warnings in timing["sdcs"])
        rows.append([f"``{level}``", "LEF",
                     [f"{abstract['same']} signal pins alike on {' '.join(abstract['layers'])},",
                      f"supply pins over the grid, core obstructed {abstract['obstructed'][0]} to "
                      f"{abstract['obstructed'][-1]}"]
                     + [f"notch {area} obstructed on {layers.split()[0]} to {layers.split()[-1]}"
                        for area, layers, _ in abstract["notch"]]])
        rows.append(["", "SDC", sdc])
        rows.append(["", "Liberty",
                     [f"{timing['arcs']:,} arcs at {' '.join(timing['corners'])}, largest difference "
                      f"{timing['largest']:.1f} ps",
                      f"(tolerance {timing['tolerance']:.0f} ps), clock to output early and late",
                      f"at all {timing['outputs']} outputs, input arcs at the picked ports"]
                     + ([f"not picked: {' '.join(timing['not_picked'])}"] if timing["not_picked"] else [])])
    parts = [table(["level", "view", "read back"], rows)]

    rows = []
    outputs = []
    for level in LEVELS:
        for corner in CORNERS:
            found = timings[level]["by_corner"].get(corner)
            if found is None:
                raise NotesError(f"{level}: the timing read-back has no {corner} corner")
            off, port = found["late_for_hold"]
            rows.append([f"``{level}``", corner, f"{found['views']['late']:.1f}", f"{found['views']['early']:.1f}",
                         f"{off:.1f}", f"``{port}``"])
            outputs += [bound for bounds in found["outputs"].values() for bound in bounds]
    parts.append(table(["level", "corner", "late view (ps)", "early view (ps)", "late view for hold (ps)", "at"],
                       rows))

    low, high = min(outputs), max(outputs)
    if high < 0:
        sign = (f"At every output both views come out {-high:.1f} to {-low:.1f} ps earlier than the layout. For "
                f"hold that is on the safe side, and a setup check against the late view is optimistic by no more "
                f"than the largest difference.")
    else:
        sign = f"At the outputs the views less the layout come to {low:+.1f} to {high:+.1f} ps."
    parts.append(sign)
    return parts


# clock latency

LATENCY_LINES = {
    "corner": r"corner (SS|TT|FF)",
    "unannotated": r"unannotated (\d+) (\d+)",
    "period": r"period (\S+) (\d+\.\d+)",
    "pin": r"pin (\S+) (-?\d+\.\d+)",
    "port": r"port (\S+) (\S+) (\S+) (-?\d+\.\d+)",
    "registers": r"registers (\S+) (\d+) (-?\d+\.\d+)",
    "tile": r"tile (\S+) (\S+) (-?\d+\.\d+)",
    "cells": r"cells (\S+) (\d+) (\d+) (\d+)",
    "clock_net_buffers": r"clock_net_buffers (\d+)",
    "end": r"end",
}


def read_latency(path, corner, tile_view):
    parsed = parse_lines(path, LATENCY_LINES)
    if not parsed or parsed[-1][0] != "end":
        raise NotesError(f"{shown(path)}: no end line; the session stopped early")
    if only(path, parsed, "corner", "corner")[0] != corner:
        raise NotesError(f"{shown(path)}: not the {corner} corner")
    drivers, loaded = map(int, only(path, parsed, "unannotated", "annotation"))
    if loaded:
        raise NotesError(f"{shown(path)}: {loaded} drivers with a load have no parasitics")
    result = {}
    for clock in CLOCKS:
        periods = [float(groups[1]) for kind, groups in parsed if kind == "period" and groups[0] == clock]
        pins = [float(groups[1]) for kind, groups in parsed if kind == "pin" and groups[0] == clock]
        registers = [groups for kind, groups in parsed if kind == "registers" and groups[0] == clock]
        cells = [groups for kind, groups in parsed if kind == "cells" and groups[0] == clock]
        ports = [float(groups[3]) - pins[0] for kind, groups in parsed if kind == "port" and groups[0] == clock
                 ] if len(pins) == 1 else []
        if len(periods) != 1 or len(pins) != 1 or len(registers) != 1 or len(cells) != 1 or not ports:
            raise NotesError(f"{shown(path)}: {clock} lacks its period, pin, registers, port registers or cells")
        result[clock] = {
            "period": periods[0], "registers": int(registers[0][1]),
            "mean": float(registers[0][2]) - pins[0], "ports": ports,
            "tiles": {groups[1]: float(groups[2]) - pins[0] for kind, groups in parsed
                      if kind == "tile" and groups[0] == clock},
            "buffers": int(cells[0][1]), "inverters": int(cells[0][2]), "gates": int(cells[0][3]),
        }
    driving = int(only(path, parsed, "clock_net_buffers", "clock net buffer")[0])
    if driving != sum(result[clock]["buffers"] for clock in CLOCKS):
        raise NotesError(f"{shown(path)}: {driving} buffers drive clock nets, the walk from the clock pins "
                         f"found {sum(result[clock]['buffers'] for clock in CLOCKS)}")
    if len(result["clk_core"]["tiles"]) != 4:
        raise NotesError(f"{shown(path)}: {len(result['clk_core']['tiles'])} tile clock pins, expected 4")
    view = read(tile_view)
    insertion = re.search(r'max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', view)
    if insertion is None:
        raise NotesError(f"{shown(tile_view)}: no max_clock_tree_path")
    result["insertion"] = float(insertion.group(1))
    result["unannotated"] = drivers
    return result


def tile_name(pin):
    match = re.fullmatch(r"g_tile\[(\d)\]\.u_tile/clk_core", pin)
    if match is None:
        raise NotesError(f"tile clock pin {pin} is not g_tile[N].u_tile/clk_core")
    return int(match.group(1))


def signed(value):
    return f"{value:+.1f}"


def clocks_table(latencies):
    parts = []
    rows = []
    for corner in CORNERS:
        core = latencies[corner]["clk_core"]
        ports, mean = core["ports"], core["mean"]
        rows.append([corner, number(mean), f"{100 * mean / core['period']:.0f}%",
                     number(statistics.mean(ports)), f"{number(min(ports))} to {number(max(ports))}",
                     f"{signed(min(ports) - mean)} to {signed(max(ports) - mean)}"])
    core = latencies["SS"]["clk_core"]
    parts.append(table(["corner", f"mean over {core['registers']:,} registers", f"of {core['period']:.0f} ps",
                        f"mean over {len(core['ports'])} port registers", "port registers",
                        "port registers less the mean"], rows))

    rows = []
    for corner in CORNERS:
        core = latencies[corner]["clk_core"]
        tiles = sorted(core["tiles"].items(), key=lambda item: tile_name(item[0]))
        arrivals = [time for _, time in tiles]
        insertion = latencies[corner]["insertion"]
        rows.append([corner, *(number(time) for time in arrivals), number(insertion),
                     f"{signed(min(arrivals) + insertion - core['mean'])} to "
                     f"{signed(max(arrivals) + insertion - core['mean'])}"])
    parts.append(table(["corner", *(f"tile {tile_name(pin)} pin" for pin in sorted(
        latencies["SS"]["clk_core"]["tiles"], key=tile_name)), "tile's insertion", "pin and insertion less the mean"],
        rows))

    rows = []
    for corner in CORNERS:
        reg = latencies[corner]["clk_reg"]
        ports = reg["ports"]
        rows.append([corner, number(reg["mean"]), number(statistics.mean(ports)),
                     f"{number(min(ports))} to {number(max(ports))}",
                     f"{signed(min(ports) - reg['mean'])} to {signed(max(ports) - reg['mean'])}"])
    reg = latencies["SS"]["clk_reg"]
    parts.append(table(["corner", f"mean over {reg['registers']} registers",
                        f"mean over {len(reg['ports'])} port registers", "port registers",
                        "port registers less the mean"], rows))

    rows = []
    for clock in CLOCKS:
        counts = {(latencies[corner][clock]["buffers"], latencies[corner][clock]["inverters"],
                   latencies[corner][clock]["gates"]) for corner in CORNERS}
        if len(counts) != 1:
            raise NotesError(f"{clock}: the corners' sessions count different clock cells {sorted(counts)}")
        buffers, inverters, gates = counts.pop()
        rows.append([clock, f"{buffers:,}", inverters, gates, f"{latencies['SS'][clock]['registers']:,}"])
    parts.append(table(["clock", "buffers", "inverters", "clock gates", "registers"], rows))
    return parts


# output

def header(run, commit, views_commit, sources):
    names = "\n".join(f"   {shown(path)}" for path in sources)
    views = f"\n   with the hand-off views that commit {views_commit} wrote from its final databases," \
        if views_commit else ""
    return (f".. Generated by {GENERATOR} from run {run}, commit {commit},{views}\n"
            f"   out of these files of its build. Run it again rather than edit this file.\n{names}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--handoff", help="hand-off folder, the build's by default")
    parser.add_argument("--latency", help="clock_latency.tcl's results, build/notes by default")
    parser.add_argument("--tables", default=",".join(TABLES))
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--views-commit", help="commit that wrote the hand-off views from the run's final databases")
    parser.add_argument("--run-manifest", help="the run's own MANIFEST.txt, whose databases the views must be of")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", metavar="TEXT")
    arguments = parser.parse_args()

    written = []
    try:
        written = generate(arguments)
    except NotesError as error:
        if arguments.expect_fail is not None and arguments.expect_fail in str(error):
            print(f"integration notes: failed as expected ({error})")
            return 0
        print(f"integration notes: FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.expect_fail is not None:
        print(f"integration notes: FAIL, the generator passed where it had to fail ({arguments.expect_fail})",
              file=sys.stderr)
        return 1
    for path in written:
        print(f"integration notes: wrote {shown(path)}")
    return 0


def generate(arguments):
    tables = arguments.tables.split(",")
    unknown = [name for name in tables if name not in TABLES]
    if unknown:
        raise NotesError(f"no table {' '.join(unknown)}; the tables are {' '.join(TABLES)}")
    if not re.fullmatch(r"[\w.-]+", arguments.run):
        raise NotesError(f"run name '{arguments.run}' is empty or not a plain name")
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        raise NotesError(f"commit '{arguments.commit}' is not an abbreviated sha")
    build = arguments.build
    handoff = arguments.handoff or os.path.join(build, "handoff")
    latency = arguments.latency or os.path.join(build, "notes")
    manifest = os.path.join(handoff, "MANIFEST.txt")
    run, commit, views_commit = arguments.run, arguments.commit, arguments.views_commit
    manifests = [manifest]
    if views_commit is None and arguments.run_manifest is None:
        read_manifest(manifest, commit)
        origin = f"Run ``{run}`` (commit ``{commit}``)"
    elif views_commit is None or arguments.run_manifest is None:
        raise NotesError("--views-commit and --run-manifest go together")
    elif not re.fullmatch(r"[0-9a-f]{7,40}", views_commit):
        raise NotesError(f"views commit '{views_commit}' is not an abbreviated sha")
    else:
        same_databases(manifest, views_commit, arguments.run_manifest, commit)
        manifests.append(arguments.run_manifest)
        origin = (f"Hand-off views that commit ``{views_commit}`` wrote from the final databases of run ``{run}`` "
                  f"(commit ``{commit}``)")

    checks = os.path.join(handoff, "checks")
    timing_paths = {level: os.path.join(checks, f"timing_{level}.txt") for level in LEVELS}
    abstract_paths = {level: os.path.join(checks, f"abstract_{level}.txt") for level in LEVELS}
    lef_paths = {level: os.path.join(handoff, level, f"{level}.lef") for level in LEVELS}
    abstracts = {level: read_abstract(abstract_paths[level], level) for level in LEVELS}
    outputs = {}

    if "pins" in tables or "supplies" in tables:
        lefs = {level: read_lef(lef_paths[level], level) for level in LEVELS}
        for level in LEVELS:
            signal = sum(1 for pin in lefs[level]["pins"].values() if pin["use"] == "SIGNAL")
            if signal != abstracts[level]["signal"]:
                raise NotesError(f"{shown(lef_paths[level])}: {signal} signal pins, the read-back report "
                                 f"counts {abstracts[level]['signal']}")
    if "pins" in tables:
        parts = pins_table(lefs)
        outputs["pins"] = (list(lef_paths.values()) + list(abstract_paths.values()) + manifests,
                           [f"{origin}, from the hand-off LEF of each level."] + parts)
    if "supplies" in tables:
        outputs["supplies"] = (list(lef_paths.values()) + list(abstract_paths.values()) + manifests,
                               [f"{origin}, from the hand-off LEF of each level; the last column is the "
                                f"read-back's count of the layout's shapes that lie over straps of the grid."]
                               + supplies_table(lefs, abstracts))
    if "readback" in tables:
        records = []

        def record(level, side, corner):
            records.append(os.path.join(handoff, "work", f"timing_{level}", f"{side}_{corner}.txt"))
            return records[-1]

        timings = {level: read_timing(timing_paths[level], record, level) for level in LEVELS}
        parts = readback_table(timings, abstracts)
        outputs["readback"] = (list(timing_paths.values()) + list(abstract_paths.values()) + records + manifests,
                               [f"{origin}, from the read-back reports of ``make handoff-views``.", parts[0],
                                "Largest difference between view and layout at each corner, over the late view's "
                                "input setup and late clock to output and over the early view's input hold and "
                                "early clock to output, as the read-back reports give it. The last two columns "
                                "are how far a hold check against the late view alone would be off: the late "
                                "view's clock to output less the layout's earliest arrival, at the output where "
                                "it is largest, from the arc records that the read-back compared. " + parts[2]
                                + " These are estimates, as the layout's timing and the views with it rest on "
                                "the SRAM macros' abstract models.",
                                parts[1]])
    if "clocks" in tables:
        sources = []
        latencies = {}
        for corner in CORNERS:
            path = os.path.join(latency, f"latency_{corner}.txt")
            view = os.path.join(build, "pau_top", "views", f"pau_tile_{corner}.lib")
            latencies[corner] = read_latency(path, corner, view)
            sources += [path, view]
        parts = clocks_table(latencies)
        routed = f"``{shown(os.path.join(build, 'pau_top', 'final.odb'))}`` with ``final.spef``"
        outputs["clocks"] = (sources + manifests, [
            f"{origin}, the routed top ({routed}) with constraints/pau_top_func.sdc, one corner a session. "
            f"Times in ps from the clock pin, each register's midway between its early and late arrival. "
            f"{latencies['SS']['unannotated']} drivers have no parasitics, and none of them has a load.",
            "``clk_core`` at the registers:", parts[0],
            "``clk_core`` at the tiles' clock pins, and the tile's own insertion delay from its Liberty view:",
            parts[1],
            "``clk_reg`` at the registers:", parts[2],
            "Cells of the clock trees on the routed top:", parts[3]])

    # Nothing is written until every table has been read without a fault.
    os.makedirs(arguments.out, exist_ok=True)
    written = []
    for name in TABLES:
        if name not in outputs:
            continue
        sources, parts = outputs[name]
        path = os.path.join(arguments.out, f"{name}.rst")
        with open(path, "w") as handle:
            text = [part if part.startswith("=") else textwrap.fill(part, 100) for part in parts]
            handle.write(header(run, commit, views_commit, sources) + "\n" + "\n\n".join(text) + "\n")
        written.append(path)
    return written


if __name__ == "__main__":
    sys.exit(main())
