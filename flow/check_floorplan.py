#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

    check_floorplan.py tile build/pau_tile/place.def --settings flow/tile/tile.mk
"""

import argparse
import math
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# The kit comes from the flow installation that FLOW_HOME names. Without it no LEF is found,
# and every check that reads the platform fails.
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"

# DEF orientation: maps a point of the master (x, y) in a w x h box to the placed box
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Library:
    """Sites, routing layers and masters of the kit's LEF files."""

    def __init__(self, lef_files):
        self.layers = []
        self.sites = {}
        self.masters = {}
        for path in lef_files:
            self.read(Path(path).read_text())

    def read(self, text):
        for match in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING", text, re.M):
            self.layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            self.masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part),
                "pins": pins,
            }

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def is_tap(self, master):
        return self.masters[master]["class"] == "CORE WELLTAP"


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, library):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in
               re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, across, up, step_x, step_y = row.groups()
            width, height = library.sites[site]
            x, y = float(x) / self.units, float(y) / self.units
            self.rows.append((x, y, x + int(across) * max(float(step_x) / self.units, width),
                              y + int(up) * max(float(step_y) / self.units, height)))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "at": (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units) if placed else None,
                "orient": placed.group(3) if placed else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            use = re.search(r"\+ USE (\w+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            self.pins[words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
                "at": (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units) if placed else None,
            }
        self.nets = {}
        self.wire_layers = set()
        self.signal_layers = set()
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.wire_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", statement))
            self.signal_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", statement))
        self.supply_layers = set()
        self.supply_points = []
        for statement in self.section(text, "SPECIALNETS"):
            self.wire_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", statement))
            self.supply_layers.update(re.findall(r"(?:ROUTED|FIXED|NEW) (\S+)", statement))
            last = (0.0, 0.0)
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                last = (last[0] if x == "*" else float(x) / self.units, last[1] if y == "*" else float(y) / self.units)
                self.supply_points.append(last)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            kind = re.match(r"- (?:LAYER (\S+)|PLACEMENT)", statement)
            for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                self.blockages.append((kind.group(1) or "PLACEMENT", tuple(float(v) / self.units for v in rect)))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def box(self, name, library):
        component = self.components[name]
        master = library.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pin_side(layout, name):
    x, y = layout.pins[name]["at"]
    left, bottom, right, top = layout.die
    sides = {"north": abs(y - top), "south": abs(y - bottom), "west": abs(x - left), "east": abs(x - right)}
    side = min(sides, key=sides.get)
    return side if sides[side] < 1.0 else "inside"


def macro_pin_side(layout, library, name):
    """The edge of the placed macro that its signal pins lie on."""
    component = layout.components[name]
    master = library.masters[component["master"]]
    transform = ORIENT[component["orient"]]
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            points.append(transform((x1 + x2) / 2, (y1 + y2) / 2, master["width"], master["height"]))
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    left, bottom, right, top = layout.box(name, library)
    width, height = right - left, top - bottom
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def free_run(layout, library, name, side, macros):
    """Core in front of a macro's edge, up to the core boundary or the next macro."""
    box = layout.box(name, library)
    core = layout.core()
    limit = {"west": box[0] - core[0], "east": core[2] - box[2],
             "south": box[1] - core[1], "north": core[3] - box[3]}[side]
    for other in macros:
        if other == name:
            continue
        facing = layout.box(other, library)
        if side in ("west", "east") and facing[1] < box[3] and box[1] < facing[3]:
            gap = box[0] - facing[2] if side == "west" else facing[0] - box[2]
        elif side in ("south", "north") and facing[0] < box[2] and box[0] < facing[2]:
            gap = box[1] - facing[3] if side == "south" else facing[1] - box[3]
        else:
            continue
        if gap >= 0:
            limit = min(limit, gap)
    return limit


def trace_chain(layout, library, start):
    """Scan flops in order from an input port, through buffers, to the port that ends the chain."""
    sinks = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            sinks.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net

    def next_stop(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    if layout.pins.get(pin, {}).get("use", "SIGNAL") == "SIGNAL" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = layout.components[instance]["master"]
                direction = library.masters[master]["pins"].get(pin, {}).get("direction")
                if direction != "INPUT":
                    continue
                if master.startswith("SDFH") and pin == "SI":
                    found.append((instance, pin))
                elif re.match(r"(BUF|HB|INV)", master):
                    output = next(name for name, info in library.masters[master]["pins"].items()
                                  if info["direction"] == "OUTPUT")
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
        return found

    flops = []
    net = net_of.get(("PIN", start))
    while net is not None:
        stops = next_stop(net)
        if len(stops) != 1:
            return flops, None, f"{len(stops)} scan loads after {flops[-1] if flops else start}"
        instance, pin = stops[0]
        if instance == "PIN":
            return flops, pin, None
        if instance in flops:
            return flops, None, f"loops back to {instance}"
        flops.append(instance)
        net = net_of.get((instance, "QN"))
    return flops, None, f"ends unconnected after {flops[-1] if flops else start}"


# pau_tile targets
TILE = {
    "core_um": (116.64, 77.76),
    "die_area_um2": 9500.0,
    "utilization_pct": 54.0,
    "utilization_tolerance_pct": 4.0,
    "aspect": 1.5,
    "aspect_tolerance": 0.1,
    "halo_um": 2.0,
    "pin_run_um": 10.0,
    "macros": {"fakeram7_128x64": 1, "fakeregfile_32x46": 1, "fakeregfile_128x64": 2},
    "north": ["bcast_*", "acc_*", "lane_free", "sweep_busy", "tile_idle", "tile_id*", "clk_core",
              "rst_core_n", "scan_*", "test_mode"],
    "south": ["pair_*", "force_*"],
    "pin_layers": {"M4", "M5"},
    "top_layer": "M5",
    "chains": 4,
}


def placed_pins(layout, edges, rules, misses):
    """Each placed signal pin with its edge. A pin that is not placed, or not on an edge whose
    patterns in RULES match it, adds a miss."""
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            misses.append(f"pins: {name} is not placed")
            continue
        side = pin_side(layout, name)
        expected = [edge for edge in edges if any(fnmatchcase(name, pattern) for pattern in rules[edge])]
        if side not in expected:
            misses.append(f"pins: {name} is on the {side} edge, it belongs on the {' or '.join(expected) or 'no'} edge")
        yield name, pin, side


def check_tile(layout, library, settings):
    misses = []

    # flow settings
    wanted = {"TILE_CORE_WIDTH": TILE["core_um"][0], "TILE_CORE_HEIGHT": TILE["core_um"][1],
              "TILE_SCAN_CHAINS": TILE["chains"]}
    for name, value in wanted.items():
        if name not in settings or not math.isclose(float(settings[name]), value):
            misses.append(f"settings: {name} is {settings.get(name)}, the target is {value}")
    if settings.get("TILE_MAX_LAYER") != TILE["top_layer"]:
        misses.append(f"settings: TILE_MAX_LAYER is {settings.get('TILE_MAX_LAYER')}, the tile routes up to {TILE['top_layer']}")
    halo = float(settings.get("TILE_MACRO_HALO", 0))
    if halo < TILE["halo_um"]:
        misses.append(f"settings: TILE_MACRO_HALO is {halo} um, at least {TILE['halo_um']} um is needed")

    # outline and utilization
    die = layout.die
    die_area = area(die)
    if die_area > TILE["die_area_um2"]:
        misses.append(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is {die_area:,.0f} um2, "
                      f"the goal is at most {TILE['die_area_um2']:,.0f} um2")
    core = layout.core()
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if abs(aspect - TILE["aspect"]) > TILE["aspect_tolerance"]:
        misses.append(f"outline: core {width:.2f} x {height:.2f} um has an aspect of {aspect:.3f}, the target is 3:2")
    unplaced = [name for name, component in layout.components.items() if component["at"] is None]
    if unplaced:
        misses.append(f"placement: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
    used = sum(area(layout.box(name, library)) for name, component in layout.components.items()
               if component["at"] is not None)
    utilization = 100 * used / area(core)
    if abs(utilization - TILE["utilization_pct"]) > TILE["utilization_tolerance_pct"]:
        misses.append(f"outline: utilization is {utilization:.1f}% (cells, taps and macros over the core), "
                      f"the target is {TILE['utilization_pct']:.0f}%")

    # macros, their halos and the side their pins face
    macros = sorted(name for name, component in layout.components.items() if library.is_block(component["master"]))
    for master, count in TILE["macros"].items():
        found = [name for name in macros if layout.components[name]["master"] == master]
        if len(found) != count:
            misses.append(f"macros: {len(found)} instances of {master}, expected {count}")
    cells = [name for name, component in layout.components.items()
             if component["at"] is not None and not library.is_block(component["master"])]
    for name in macros:
        box = layout.box(name, library)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        rows = [row for row in layout.rows if overlaps(row, keep_out)]
        if rows:
            misses.append(f"halo: {len(rows)} rows reach into the {halo} um keep-out of {name}")
        intruders = [cell for cell in cells if overlaps(layout.box(cell, library), keep_out)]
        if intruders:
            misses.append(f"halo: {len(intruders)} cells in the keep-out of {name}, such as {intruders[0]}")
        side = macro_pin_side(layout, library, name)
        run = free_run(layout, library, name, side, macros)
        if run < TILE["pin_run_um"]:
            misses.append(f"macros: the pins of {name} face {side} onto {run:.1f} um of core, "
                          f"they must face inward onto at least {TILE['pin_run_um']} um")

    # pins
    for name, pin, side in placed_pins(layout, ("north", "south"), TILE, misses):
        if not pin["layers"] <= TILE["pin_layers"]:
            misses.append(f"pins: {name} is on {' '.join(sorted(pin['layers']))}, pins go on M4 or M5")

    spots = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] not in ("POWER", "GROUND") and pin["at"] is not None:
            spots.setdefault((pin["at"], tuple(sorted(pin["layers"]))), []).append(name)
    for names in spots.values():
        if len(names) > 1:
            misses.append(f"pins: {' and '.join(names)} lie on one spot")

    # routing layers
    top = library.layers.index(TILE["top_layer"])
    above = sorted(layer for layer in layout.wire_layers | set().union(*(pin["layers"] for pin in layout.pins.values()))
                   if layer in library.layers and library.layers.index(layer) > top)
    if above:
        misses.append(f"layers: wires or pins on {' '.join(above)}, the tile routes up to {TILE['top_layer']}")

    # scan chains
    scan_flops = {name for name, component in layout.components.items() if component["master"].startswith("SDFH")}
    chained = set()
    for chain in range(TILE["chains"]):
        start = f"scan_in[{chain}]"
        if start not in layout.pins:
            misses.append(f"scan: port {start} is missing")
            continue
        flops, end, problem = trace_chain(layout, library, start)
        if problem:
            misses.append(f"scan: chain {chain} {problem}")
        elif end != f"scan_out[{chain}]":
            misses.append(f"scan: chain {chain} ends at {end}, not at scan_out[{chain}]")
        else:
            print(f"scan chain {chain}: {len(flops)} flops")
        chained.update(flops)
    if scan_flops - chained:
        misses.append(f"scan: {len(scan_flops - chained)} scan flops on no chain, such as {sorted(scan_flops - chained)[0]}")

    print(f"die {die_area:,.0f} um2, core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, "
          f"utilization {utilization:.1f}%, {len(macros)} macros, {len(scan_flops)} scan flops")
    return misses


# pau_top targets
TOP = {
    "channel_um": 12.0,
    "pin_run_um": 10.0,
    "macros": {"fakeram_256x64": 2, "fakeregfile_128x64": 8, "pau_tile": 4},
    "macro_orients": {"N", "FN"},
    "tile_orients": ["N", "N", "FN", "N"],
    "west": ["pos_*", "drain_*", "reg_*", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en",
             "test_mode", "scan_in*", "scan_out*"],
    "south": ["pair*", "force*", "clk_core"],
    "top_layer": "M7",
    "supply_layer": "M9",
    "notch_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"],
    "notch_share": (0.15, 0.35),
    "chains": 5,
}


def inside(point, box, margin=0.01):
    return box[0] + margin < point[0] < box[2] + margin and box[1] + margin < point[1] < box[3] + margin


def check_top(layout, library, settings):
    misses = []

    # flow settings
    if settings.get("TOP_MAX_LAYER") != TOP["top_layer"]:
        misses.append(f"settings: TOP_MAX_LAYER is {settings.get('TOP_MAX_LAYER')}, the top routes up to {TOP['top_layer']}")
    if settings.get("TOP_SCAN_CHAINS") != str(TOP["chains"]):
        misses.append(f"settings: TOP_SCAN_CHAINS is {settings.get('TOP_SCAN_CHAINS')}, the top has {TOP['chains']} chains")
    pitch = float(settings.get("TOP_STRAP_PITCH", 0))
    if not 9.0 <= pitch <= 11.0:
        misses.append(f"settings: TOP_STRAP_PITCH is {pitch} um, the M8 straps over the tiles are about 10 um apart")

    # notch: a hard placement blockage in the north-east corner with obstructions on M1 to M9
    die = layout.die
    placement = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
    if len(placement) != 1:
        misses.append(f"notch: {len(placement)} placement blockages, expected one")
        return misses
    notch = placement[0]
    if abs(notch[2] - die[2]) > 0.01 or abs(notch[3] - die[3]) > 0.01:
        misses.append(f"notch: the blockage {notch} does not reach the die's north-east corner")
    share = area(notch) / area(die)
    if not TOP["notch_share"][0] <= share <= TOP["notch_share"][1]:
        misses.append(f"notch: it covers {100 * share:.0f}% of the box, about a quarter is planned")
    for layer in TOP["notch_layers"]:
        if not any(kind == layer and box == notch for kind, box in layout.blockages):
            misses.append(f"notch: no routing obstruction on {layer} over it")
    placed = {name: layout.box(name, library) for name, component in layout.components.items()
              if component["at"] is not None}
    intruders = [name for name, box in placed.items() if overlaps(box, notch)]
    if intruders:
        misses.append(f"notch: {len(intruders)} instances in it, such as {intruders[0]}")
    rows = [row for row in layout.rows if overlaps(row, notch)]
    if rows:
        misses.append(f"notch: {len(rows)} rows reach into it")
    grid = [point for point in layout.supply_points if inside(point, notch)]
    if grid:
        misses.append(f"notch: the power grid reaches into it at {grid[0]}")

    # tiles: contexts, orientations, origins on the strap pitch and channels
    tiles = {}
    for name, component in layout.components.items():
        if component["master"] == "pau_tile":
            tiles[int(re.search(r"\d+", name).group(0))] = name
    if sorted(tiles) != [0, 1, 2, 3]:
        misses.append(f"tiles: found {sorted(tiles)}, expected tiles 0 to 3")
        return misses
    boxes = [placed[tiles[number]] for number in range(4)]
    for number in range(4):
        orient = layout.components[tiles[number]]["orient"]
        if orient != TOP["tile_orients"][number]:
            misses.append(f"tiles: tile {number} is placed {orient}, expected {TOP['tile_orients'][number]}")
        origin = boxes[number][1] / pitch if pitch else 0
        if abs(origin - round(origin)) > 0.001:
            misses.append(f"tiles: tile {number} has its origin at y = {boxes[number][1]:.3f} um, off the {pitch} um strap pitch")
    if not (boxes[0][2] <= notch[0] and boxes[0][1] >= notch[1] - 0.01):
        misses.append("tiles: tile 0 is not at the end of the west leg, beside the notch")
    if not (abs(boxes[1][0] - notch[0]) <= TOP["channel_um"] and boxes[1][3] <= notch[1]):
        misses.append("tiles: tile 1 is not at the notch's inside corner")
    if len({round(box[1], 3) for box in boxes[1:]}) != 1 or boxes[1][3] > notch[1]:
        misses.append("tiles: tiles 1 to 3 are not in one row along the south leg")
    if not boxes[1][0] < boxes[2][0] < boxes[3][0]:
        misses.append("tiles: tiles 1 to 3 are not in order from west to east")
    if die[2] - boxes[3][2] > TOP["channel_um"]:
        misses.append("tiles: tile 3 does not end the south leg")
    for west, east in ((1, 2), (2, 3)):
        channel = boxes[east][0] - boxes[west][2]
        if not 0 < channel <= TOP["channel_um"]:
            misses.append(f"tiles: the channel between tiles {west} and {east} is {channel:.2f} um, at most {TOP['channel_um']} um")

    # macros: count, orientation, region and the side their pins face
    macros = sorted(name for name, component in layout.components.items() if library.is_block(component["master"]))
    for master, count in TOP["macros"].items():
        found = [name for name in macros if layout.components[name]["master"] == master]
        if len(found) != count:
            misses.append(f"macros: {len(found)} instances of {master}, expected {count}")
    for name in macros:
        component = layout.components[name]
        if component["master"] == "pau_tile":
            continue
        if component["orient"] not in TOP["macro_orients"]:
            misses.append(f"macros: {name} is placed {component['orient']}, only R0 and MY keep its pins on M4")
        box = placed[name]
        if component["master"] == "fakeram_256x64" and not (box[2] <= notch[0] and box[3] <= boxes[0][1]):
            misses.append(f"macros: halo store {name} is not in the corner region")
        if component["master"] == "fakeregfile_128x64" and not (
                box[0] >= notch[0] and box[1] >= boxes[1][3] and box[3] <= notch[1]):
            misses.append(f"macros: import bank {name} is not in the bank strip")
        side = macro_pin_side(layout, library, name)
        run = free_run(layout, library, name, side, macros)
        if run < TOP["pin_run_um"]:
            misses.append(f"macros: the pins of {name} face {side} onto {run:.1f} um of core, "
                          f"they must face their logic across at least {TOP['pin_run_um']} um")

    # pins: edges, tiles' x ranges, layers
    top = library.layers.index(TOP["top_layer"])
    for name, pin, side in placed_pins(layout, ("west", "south"), TOP, misses):
        interface = re.match(r"(?:pair|force)(\d)_", name)
        if interface and side == "south":
            box = boxes[int(interface.group(1))]
            if not box[0] <= pin["at"][0] <= box[2]:
                misses.append(f"pins: {name} is not under tile {interface.group(1)}")
        if any(layer in library.layers and library.layers.index(layer) > top for layer in pin["layers"]):
            misses.append(f"pins: {name} is on {' '.join(sorted(pin['layers']))}, above {TOP['top_layer']}")

    # routing layers
    above = sorted(layer for layer in layout.signal_layers if library.layers.index(layer) > top)
    if above:
        misses.append(f"layers: signal wires on {' '.join(above)}, the top routes up to {TOP['top_layer']}")
    supply = library.layers.index(TOP["supply_layer"])
    above = sorted(layer for layer in layout.supply_layers if layer in library.layers and library.layers.index(layer) > supply)
    if above:
        misses.append(f"layers: supply wires on {' '.join(above)}, the grid ends on {TOP['supply_layer']}")

    # scan chains: chains 0 to 3 through tiles 0 to 3 and then the top's flops, chain 4 alone
    misses.extend(check_top_chains(layout, library, settings, tiles))

    core = layout.core()
    used = sum(area(box) for box in placed.values())
    core_area = area(core) - area((max(notch[0], core[0]), max(notch[1], core[1]), min(notch[2], core[2]), min(notch[3], core[3])))
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, notch {notch[2] - notch[0]:.2f} x "
          f"{notch[3] - notch[1]:.2f} um ({100 * share:.0f}%), utilization {100 * used / core_area:.1f}%")
    return misses


def check_top_chains(layout, library, settings, tiles):
    misses = []
    loads = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            # Pin and port names are looked up unescaped. Instances keep the spelling of COMPONENTS.
            connection = (instance, pin.replace("\\", ""))
            net_of[connection] = net
            loads.setdefault(net, []).append(connection)

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        return library.masters[layout.components[instance]["master"]]["pins"].get(pin, {}).get("direction")

    def stops(net):
        """Scan inputs, tile chain inputs and output ports on a net, through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                    continue
                master = layout.components[instance]["master"]
                if direction(instance, pin) != "INPUT":
                    continue
                if (master.startswith("SDFH") and pin == "SI") or (master == "pau_tile" and pin.startswith("scan_in")):
                    found.append((instance, pin))
                elif re.match(r"BUF|HB", master):
                    pending.append(net_of.get((instance, "Y")))
        return found

    def source(net):
        """The instance that drives a net, behind buffers."""
        for _ in range(50):
            drivers = [instance for instance, pin in loads.get(net, [])
                       if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            if not re.match(r"BUF|HB", layout.components[drivers[0]]["master"]):
                return drivers[0]
            net = net_of.get((drivers[0], "A"))
        return None

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(20):
            for other, pin in loads.get(net, []):
                if other == "PIN":
                    return pin
            drivers = [(other, pin) for other, pin in loads.get(net, [])
                       if other != "PIN" and direction(other, pin) == "OUTPUT"]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    sync = settings.get("TOP_SYNC_STAGES", "*_sync.*")
    synchronizers = {name for name in layout.components if fnmatchcase(name.replace("\\", ""), sync)}

    # Each chain runs from scan_in[i] through chain i of tiles 0 to 3, as the RTL wires them,
    # and then through the top's flops to scan_out[i]. Chain 4 has no tiles.
    chain_of = {}
    for chain in range(TOP["chains"]):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        last = f"scan_in[{chain}]"
        tiles_passed = []
        flops = []
        end = None
        while net is not None:
            found = stops(net)
            if len(found) != 1:
                misses.append(f"scan: chain {chain} has {len(found)} scan loads after {last}")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if layout.components[instance]["master"] == "pau_tile":
                if flops:
                    misses.append(f"scan: chain {chain} enters {instance} after the top's flops")
                    break
                if pin != f"scan_in[{chain}]":
                    misses.append(f"scan: chain {chain} enters {instance} at {pin}")
                    break
                if instance in tiles_passed:
                    misses.append(f"scan: chain {chain} loops back to {instance}")
                    break
                tiles_passed.append(instance)
                last = instance
                net = net_of.get((instance, f"scan_out[{chain}]"))
                continue
            if instance in flops:
                misses.append(f"scan: chain {chain} loops back to {instance}")
                break
            if instance in chain_of:
                misses.append(f"scan: chain {chain} runs into chain {chain_of[instance]} at {instance}")
                break
            flops.append(instance)
            chain_of[instance] = chain
            last = instance
            net = net_of.get((instance, "QN"))
        else:
            misses.append(f"scan: chain {chain} ends unconnected after {last}")

        expected_tiles = [tiles[number] for number in range(4)] if chain < 4 else []
        if end == f"scan_out[{chain}]" and tiles_passed != expected_tiles:
            misses.append(f"scan: chain {chain} passes tiles {tiles_passed}, expected {expected_tiles}")
        elif end is not None and end != f"scan_out[{chain}]":
            misses.append(f"scan: chain {chain} ends at {end}")
        driver = source(net_of.get(("PIN", f"scan_out[{chain}]")))
        if driver in synchronizers:
            misses.append(f"scan: chain {chain} ends on synchronizer stage {driver}")
        wanted = "clk_core" if chain < 4 else "clk_reg"
        foreign = [flop for flop in flops if clock_port(flop) != wanted]
        if foreign:
            misses.append(f"scan: chain {chain} holds {len(foreign)} flops not clocked by {wanted}, such as {foreign[0]}")
        print(f"scan chain {chain}: {len(tiles_passed)} tiles, then {len(flops)} top flops")

    # every scan flop on a chain, synchronizer stages on none
    scan_flops = {name for name, component in layout.components.items()
                  if component["master"].startswith("SDFH") and name not in synchronizers}
    unchained = sorted(scan_flops - set(chain_of))
    if unchained:
        misses.append(f"scan: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if not synchronizers:
        misses.append(f"scan: no synchronizer stage matches {sync}")
    for name in sorted(synchronizers):
        if layout.components[name]["master"].startswith("SDF"):
            misses.append(f"scan: synchronizer stage {name} is a scan flop")
    return misses


LEVELS = {"tile": check_tile, "top": check_top}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="a bad input: pass only if every line of FILE appears among the misses")
    parser.add_argument("--tile-lef", metavar="FILE",
                        help="abstract of pau_tile for the top (default: $BUILD/pau_top/views/pau_tile.lef)")
    args = parser.parse_args()

    lefs = sorted((PLATFORM / "lef").glob("*.lef"))
    if not lefs:
        sys.exit(f"floorplan check FAIL: no LEF files in {PLATFORM / 'lef'} (is FLOW_HOME set?)")
    library = Library(lefs)
    if args.level == "top":
        build = Path(os.environ.get("BUILD", "build"))
        library.read(Path(args.tile_lef or build / "pau_top" / "views" / "pau_tile.lef").read_text())
    layout = Layout(args.def_file, library)
    misses = LEVELS[args.level](layout, library, read_settings(args.settings))
    for miss in misses:
        print(f"MISS {miss}")

    if args.expect_fail:
        expected = [line.strip() for line in Path(args.expect_fail).read_text().splitlines() if line.strip()]
        missing = [line for line in expected if not any(line in miss for miss in misses)]
        for line in missing:
            print(f"FAIL the bad input was not caught: {line}")
        print("self-test " + ("FAIL" if missing else "PASS"))
        sys.exit(1 if missing else 0)
    print(f"floorplan check {'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
