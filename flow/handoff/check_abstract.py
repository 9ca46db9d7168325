"""Read-back of a LEF abstract against the layout that it was written from (run by openroad -python)"""

import argparse
import os
import sys

import odb


DBU = 1000


class CheckError(Exception):
    pass


def um(value):
    return f"{value / DBU:.3f}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def show(area):
    return f"({um(area[0])}, {um(area[1])})-({um(area[2])}, {um(area[3])})"


def inside(x, y, rects):
    return any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)


def uncovered(area, rects):
    """Parts of AREA that no rectangle of RECTS covers, as the cells of a grid on their edges"""
    x1, y1, x2, y2 = area
    xs = sorted({x1, x2} | {x for r in rects for x in (r[0], r[2]) if x1 < x < x2})
    ys = sorted({y1, y2} | {y for r in rects for y in (r[1], r[3]) if y1 < y < y2})
    holes = []
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not inside((xa + xb) / 2, (ya + yb) / 2, rects):
                holes.append((xa, ya, xb, yb))
    return holes


def subtract(areas, hole):
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    for x1, y1, x2, y2 in areas:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        low, high = max(y1, hy1), min(y2, hy2)
        for piece in ((x1, y1, x2, low), (x1, high, x2, y2), (x1, low, max(x1, hx1), high),
                      (min(x2, hx2), low, x2, high)):
            if piece[2] > piece[0] and piece[3] > piece[1]:
                pieces.append(piece)
    return pieces


def shapes(term_boxes):
    return {(box.getTechLayer().getName(),) + rect(box) for box in term_boxes}


def wire_points(block):
    """Every point of the signal routing, by layer"""
    points = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                points.setdefault(decoder.getLayer().getName(), []).append((x, y))
            operation = decoder.next()
    return points


def check(arguments, report):
    failures = []
    for path in (arguments.odb, arguments.lef):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None or db.getChip() is None:
        raise CheckError(f"cannot read {arguments.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    global DBU
    DBU = block.getDbUnitsPerMicron()
    name = block.getName()
    library = odb.read_lef(db, arguments.lef)
    if library is None:
        raise CheckError(f"cannot read {arguments.lef}")
    master = library.findMaster(name)
    if master is None:
        raise CheckError(f"{arguments.lef} holds no macro {name}")
    report(f"abstract {name}: {arguments.lef} against {arguments.odb}")

    # outline
    die = rect(block.getDieArea())
    size = (master.getWidth(), master.getHeight())
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        failures.append(f"SIZE {um(size[0])} x {um(size[1])} um, die {show(die)}")
    report(f"  outline: SIZE {um(size[0])} x {um(size[1])} um, die {show(die)}")

    # signal pins
    supply = ("POWER", "GROUND")
    layout_pins = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in supply}
    lef_pins = {term.getName(): term for term in master.getMTerms() if term.getSigType() not in supply}
    missing = sorted(set(layout_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(layout_pins))
    if missing:
        failures.append(f"{len(missing)} pins missing from the LEF: {' '.join(missing[:10])}")
    if extra:
        failures.append(f"{len(extra)} pins in the LEF but not in the layout: {' '.join(extra[:10])}")
    moved = []
    turned = []
    layers = set()
    for pin in sorted(set(layout_pins) & set(lef_pins)):
        layout_shapes = shapes(box for bpin in layout_pins[pin].getBPins() for box in bpin.getBoxes())
        lef_shapes = shapes(box for mpin in lef_pins[pin].getMPins() for box in mpin.getGeometry())
        layers |= {shape[0] for shape in layout_shapes}
        if layout_shapes != lef_shapes or not layout_shapes:
            moved.append(pin)
        if layout_pins[pin].getIoType() != lef_pins[pin].getIoType():
            turned.append(pin)
    if moved:
        failures.append(f"{len(moved)} pins differ in layer or position: {' '.join(moved[:10])}")
    if turned:
        failures.append(f"{len(turned)} pins differ in direction: {' '.join(turned[:10])}")
    report(f"  signal pins: {len(layout_pins)} in the layout, {len(lef_pins)} in the LEF, "
           f"{len(set(layout_pins) & set(lef_pins)) - len(moved)} with the same shapes on {' '.join(sorted(layers))}, "
           f"{len(turned)} with another direction")

    # supply pins over the grid
    for term in block.getBTerms():
        if term.getSigType() not in supply:
            continue
        net = term.getName()
        layout_shapes = shapes(box for bpin in term.getBPins() for box in bpin.getBoxes())
        lef_term = master.findMTerm(net)
        if lef_term is None or lef_term.getSigType() != term.getSigType():
            failures.append(f"supply pin {net} ({term.getSigType()}) missing from the LEF")
            continue
        lef_shapes = shapes(box for mpin in lef_term.getMPins() for box in mpin.getGeometry())
        if lef_shapes != layout_shapes or not layout_shapes:
            failures.append(f"supply pin {net}: {len(lef_shapes)} shapes in the LEF, {len(layout_shapes)} in the layout, "
                            f"{len(lef_shapes ^ layout_shapes)} differ")
        off_layer = [shape for shape in layout_shapes if shape[0] != arguments.supply_layer]
        if off_layer:
            failures.append(f"supply pin {net}: {len(off_layer)} shapes not on {arguments.supply_layer}")
        straps = [rect(box) for swire in block.findNet(net).getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == arguments.supply_layer]
        loose = [shape for shape in layout_shapes if uncovered(shape[1:], straps)]
        if loose:
            failures.append(f"supply pin {net}: {len(loose)} shapes off the grid, first at {show(loose[0][1:])}")
        report(f"  supply pin {net}: {len(lef_shapes)} shapes in the LEF, {len(layout_shapes)} in the layout, "
               f"on {' '.join(sorted({shape[0] for shape in layout_shapes}))}, {len(layout_shapes) - len(loose)} over "
               f"straps of the grid")
    for term in master.getMTerms():
        if term.getSigType() in supply and block.findBTerm(term.getName()) is None:
            failures.append(f"supply pin {term.getName()} in the LEF but not in the layout")

    # obstructions over the layout's own shapes
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    lef_pin_shapes = {}
    for term in master.getMTerms():
        for mpin in term.getMPins():
            for box in mpin.getGeometry():
                lef_pin_shapes.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    points = wire_points(block)
    grid = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grid.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    keep_outs = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        keep_outs.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    used = set(points) | set(grid) | layers | set(keep_outs)
    if not used:
        raise CheckError(f"{arguments.odb} has no routing")
    top = max(routing.index(layer) for layer in used)
    core = [rect(block.getCoreArea())]
    for hole in {area for areas in keep_outs.values() for area in areas} | set(blockages):
        core = subtract(core, hole)
    for layer in routing[:top + 1]:
        cover = obstructions.get(layer, [])
        open_core = [hole for area in core for hole in uncovered(area, cover)]
        if open_core:
            failures.append(f"OBS on {layer} leaves the core open at {show(open_core[0])}")
        pins = lef_pin_shapes.get(layer, [])
        stray = [point for point in points.get(layer, []) if not inside(*point, cover) and not inside(*point, pins)]
        if stray:
            failures.append(f"{len(stray)} wire points on {layer} outside its OBS, first at "
                            f"({um(stray[0][0])}, {um(stray[0][1])})")
        bare = [box for box in grid.get(layer, []) if uncovered(box, cover + pins)]
        if bare:
            failures.append(f"{len(bare)} grid shapes on {layer} outside its OBS, first at {show(bare[0])}")
        report(f"  {layer}: {len(cover)} OBS rectangles, core {'covered' if not open_core else 'open'}, "
               f"{len(points.get(layer, [])) - len(stray)} of {len(points.get(layer, []))} wire points and "
               f"{len(grid.get(layer, [])) - len(bare)} of {len(grid.get(layer, []))} grid shapes covered")

    # keep-outs of the floorplan
    layers_of = {}
    for layer, areas in keep_outs.items():
        for area in areas:
            layers_of.setdefault(area, []).append(layer)
    for area, kept in sorted(layers_of.items()):
        kept = sorted(kept, key=routing.index)
        open_layers = [layer for layer in kept if uncovered(area, obstructions.get(layer, []))]
        if open_layers:
            failures.append(f"routing keep-out {show(area)} open on {' '.join(open_layers)} in the LEF")
        report(f"  routing keep-out {show(area)} on {' '.join(kept)}: "
               + (f"open on {' '.join(open_layers)} in the LEF" if open_layers else "obstructed in the LEF on each"))
    for area in blockages:
        open_layers = [layer for layer in routing[:top + 1] if uncovered(area, obstructions.get(layer, []))]
        if open_layers:
            failures.append(f"placement blockage {show(area)} open on {' '.join(open_layers)} in the LEF")
        report(f"  placement blockage {show(area)}: "
               + (f"open on {' '.join(open_layers)} in the LEF" if open_layers
                  else f"obstructed in the LEF on every layer from {routing[0]} to {routing[top]}"))
    if not keep_outs and not blockages:
        report("  keep-outs: none in the layout")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", metavar="TEXT")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    try:
        failures = check(arguments, report)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        report(f"  FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    status = 1 if failures else 0
    if arguments.expect_fail is not None:
        if failures and any(arguments.expect_fail in failure for failure in failures):
            verdict, status = f"failed as expected ({arguments.expect_fail})", 0
        elif failures:
            verdict = f"FAIL, no failure names '{arguments.expect_fail}'"
        else:
            verdict, status = f"FAIL, the check passed where it had to fail ({arguments.expect_fail})", 1
    report(f"abstract: {verdict}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(status)


main()
