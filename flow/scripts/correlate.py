#!/usr/bin/env python3
"""Compare the routing stage's parasitic estimate with extraction (dumps of flow/common/correlate.tcl)"""

import argparse
import gzip
import math
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class ParseError(Exception):
    pass


def read_lengths(path, tool):
    """net -> (per-layer lengths in um, vias)"""
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise ParseError(f"{path}: unexpected header {header[:5]}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != f"{tool}:" or len(fields) < 5 + len(LAYERS):
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            lengths[unescape(fields[1])] = ([float(value) for value in fields[5:5 + len(LAYERS)]], int(fields[4]))
    if not lengths:
        raise ParseError(f"{path}: no nets")
    return lengths


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """net -> (total capacitance in fF, total resistance in ohm)"""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    section = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*PORTS") \
                    and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = unescape(names.get(key, key))
                nets[current] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ParseError(f"{path}: unparsed resistor line: {line.strip()}")
                nets[current][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None or not nets:
        raise ParseError(f"{path}: no units or no nets")
    return nets


def read_timing(path):
    worst = {}
    clocks = {}
    ends = {}
    wires = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "worst":
                worst[fields[1]] = {"setup": float(fields[3]), "setup_tns": float(fields[4]),
                                    "hold": float(fields[6]), "hold_tns": float(fields[7])}
            elif fields[0] == "clock":
                clocks[fields[1]] = (to_float(fields[2]), to_float(fields[3]))
            elif fields[0] == "end":
                ends[fields[1]] = (to_float(fields[2]), to_float(fields[3]))
            elif fields[0] == "wire":
                wires[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
    if set(worst) != {"SS", "FF"} or not clocks or not ends or not wires:
        raise ParseError(f"{path}: a section is missing")
    return worst, clocks, ends, wires


def to_float(text):
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value if abs(value) < 1e9 else math.nan


def fit(lengths, totals, columns, weights):
    """least-squares per-column coefficients of totals against lengths"""
    matrix = numpy.array(lengths) * weights[:, None]
    target = numpy.array(totals) * weights
    used = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    result = dict.fromkeys(columns, math.nan)
    for index, value in zip(used, solution):
        result[columns[index]] = value
    return result


def spread(values):
    values = numpy.array([value for value in values if not math.isnan(value)])
    if len(values) == 0:
        return None
    return (len(values), values.mean(), values.std(), numpy.percentile(values, 1), numpy.percentile(values, 99),
            values.min(), values.max())


def row(label, stats):
    if stats is None:
        return f"{label:<34} {0:>7}"
    count, mean, deviation, low, high, least, most = stats
    return f"{label:<34} {count:>7} {mean:>8.2f} {deviation:>8.2f} {low:>8.2f} {high:>8.2f} {least:>8.2f} {most:>8.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of correlate.tcl")
    parser.add_argument("--extracted", required=True, help="SPEF of the same routed database")
    parser.add_argument("--clock-nets", default=r"^(clknet_|clock_)", help="pattern of the clock tree's nets")
    parser.add_argument("--rule-nets", default="clock_trunk_", help="name prefixes of the nets under a non-default rule")
    parser.add_argument("--estimate-share", type=float, default=0.948,
                        help="estimated capacitance over layer capacitance times global-route length")
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        routed = read_lengths(os.path.join(folder, "routed_length.txt"), "drt")
        global_routed = read_lengths(os.path.join(folder, "global_length.txt"), "grt")
        estimate = read_spef(os.path.join(folder, "global_estimate.spef"))
        placement = read_spef(os.path.join(folder, "placement_estimate.spef"))
        extracted = read_spef(arguments.extracted)
        timing = {side: read_timing(os.path.join(folder, f"{side}_timing.txt"))
                  for side in ("placement", "estimate", "extracted")}
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    nets = sorted(set(routed) & set(global_routed) & set(estimate) & set(placement) & set(extracted))
    if len(nets) < 0.9 * len(routed):
        print(f"correlate: only {len(nets)} of {len(routed)} routed nets are in every input", file=sys.stderr)
        return 1
    print(f"nets compared: {len(nets)}")

    # per-layer fits
    # Capacitance per global-route micron, weighted by the inverse root of each net's extracted
    # value so that short and long nets both count, then scaled so that the totals agree.
    # Resistance unweighted, with a term per via. Nets under a non-default rule are left out.
    ruled = set(arguments.rule_nets.split()) if arguments.rule_nets else set()
    plain = numpy.array([not net.startswith(tuple(ruled)) if ruled else True for net in nets])
    global_lengths = numpy.array([global_routed[net][0] for net in nets])
    global_vias = numpy.array([[global_routed[net][1]] for net in nets])
    routed_lengths = numpy.array([routed[net][0] + [routed[net][1]] for net in nets])
    extracted_c = numpy.array([extracted[net][0] for net in nets])
    extracted_r = numpy.array([extracted[net][1] for net in nets])
    estimate_c = numpy.array([estimate[net][0] for net in nets])
    estimate_r = numpy.array([estimate[net][1] for net in nets])
    capacitance = fit(global_lengths[plain].tolist(), extracted_c[plain], LAYERS,
                      1.0 / numpy.sqrt(numpy.maximum(extracted_c[plain], 0.05)))
    predicted = global_lengths[plain].dot(numpy.nan_to_num([capacitance[layer] for layer in LAYERS]))
    total_scale = extracted_c[plain].sum() / (predicted.sum() * arguments.estimate_share)
    resistance = fit(numpy.hstack([global_lengths, global_vias])[plain].tolist(), extracted_r[plain],
                     LAYERS + ["via"], numpy.ones(int(plain.sum())))
    routed_c = fit(routed_lengths[plain].tolist(), extracted_c[plain], LAYERS + ["via"],
                   1.0 / numpy.sqrt(numpy.maximum(extracted_c[plain], 0.05)))
    print("\nextraction per micron, fitted over every net without a non-default rule")
    print(f"{'':<38}" + "".join(f"{layer:>9}" for layer in LAYERS))
    print(f"{'C per routed um (fF)':<38}" + "".join(f"{routed_c[layer]:>9.4f}" for layer in LAYERS))
    print(f"{'C per global-route um (fF)':<38}" + "".join(f"{capacitance[layer] * total_scale:>9.4f}" for layer in LAYERS))
    print(f"{'R per global-route um (ohm)':<38}" + "".join(f"{resistance[layer]:>9.2f}" for layer in LAYERS))
    print(f"  capacitance scaled by {total_scale:.3f} to the extracted total; resistance per via {resistance['via']:.1f} ohm")
    if ruled:
        rule = ~plain
        placed = numpy.array([placement[net][0] for net in nets])[rule].sum()
        print(f"  {rule.sum()} nets under a non-default rule: extracted {extracted_c[rule].sum():.1f} fF,"
              f" global-route estimate {estimate_c[rule].sum():.1f} fF, placement estimate {placed:.1f} fF")
    routed_lengths = routed_lengths.tolist()

    totals = {}
    for layer_index, layer in enumerate(LAYERS):
        totals[layer] = (sum(lengths[layer_index] for lengths in routed_lengths),
                         sum(lengths[layer_index] for lengths in global_lengths))
    print("\nwire length by layer (mm): routed, global route")
    for layer, (drt, grt) in totals.items():
        print(f"  {layer} {drt / 1000:9.1f} {grt / 1000:9.1f}")

    clock = numpy.array([bool(re.match(arguments.clock_nets, net)) for net in nets])
    placement_c = numpy.array([placement[net][0] for net in nets])
    placement_r = numpy.array([placement[net][1] for net in nets])
    print("\ntotal wire capacitance (pF) and resistance (kohm): placement, global route, extraction")
    for label, mask in (("clock nets", clock), ("signal nets", ~clock)):
        print(f"  {label:<12} {mask.sum():>6} nets  C {placement_c[mask].sum() / 1e3:8.2f} {estimate_c[mask].sum() / 1e3:8.2f}"
              f" {extracted_c[mask].sum() / 1e3:8.2f}   R {placement_r[mask].sum() / 1e3:9.1f}"
              f" {estimate_r[mask].sum() / 1e3:9.1f} {extracted_r[mask].sum() / 1e3:9.1f}")

    print("\nper net, estimate / extraction")
    print(f"{'':<34} {'nets':>7} {'mean':>8} {'sd':>8} {'p1':>8} {'p99':>8} {'min':>8} {'max':>8}")
    short = numpy.array([sum(routed[net][0]) < 20 for net in nets])
    long = numpy.array([sum(routed[net][0]) > 200 for net in nets])
    for label, mask in (("all", numpy.ones(len(nets), bool)), ("under 20 um", short), ("over 200 um", long)):
        print(row(f"C ratio, {label}", spread(estimate_c[mask] / numpy.maximum(extracted_c[mask], 1e-3))))
        print(row(f"R ratio, {label}", spread(estimate_r[mask] / numpy.maximum(extracted_r[mask], 1e-3))))

    # timing
    print("\nworst slack and TNS (ps): placement, global route, extraction")
    for corner, kind in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")):
        slacks = " ".join(f"{timing[side][0][corner][kind]:8.1f}" for side in timing)
        totals = " ".join(f"{timing[side][0][corner][kind + '_tns']:9.1f}" for side in timing)
        print(f"  {kind} {corner}: {slacks}   TNS {totals}")
    length = {net: sum(routed[net][0]) for net in routed}
    for side in ("placement", "estimate"):
        compare(side, timing[side], timing["extracted"], length)
    return 0


def compare(side, estimated, extracted, length):
    (_, clocks_estimate, ends_estimate, wires_estimate) = estimated
    (_, clocks_extracted, ends_extracted, wires_extracted) = extracted

    print(f"\nextraction minus {'global-route estimate' if side == 'estimate' else 'placement estimate'} (ps)")
    print(f"{'':<34} {'count':>7} {'mean':>8} {'sd':>8} {'p1':>8} {'p99':>8} {'min':>8} {'max':>8}")
    pins = sorted(set(clocks_estimate) & set(clocks_extracted))
    print(row("register clock arrival, late", spread([clocks_extracted[pin][0] - clocks_estimate[pin][0] for pin in pins])))
    print(row("register clock arrival, early", spread([clocks_extracted[pin][1] - clocks_estimate[pin][1] for pin in pins])))
    pins = sorted(set(ends_estimate) & set(ends_extracted))
    print(row("endpoint setup slack", spread([ends_extracted[pin][0] - ends_estimate[pin][0] for pin in pins])))
    print(row("endpoint hold slack", spread([ends_extracted[pin][1] - ends_estimate[pin][1] for pin in pins])))
    keys = sorted(set(wires_estimate) & set(wires_extracted))
    for label, test in (("wire delay, late, all", lambda net: True),
                        ("wire delay, late, under 20 um", lambda net: length.get(net, 0) < 20),
                        ("wire delay, late, over 200 um", lambda net: length.get(net, 0) > 200)):
        print(row(label, spread([wires_extracted[key][0] - wires_estimate[key][0] for key in keys if test(key[0])])))
    for label, test in (("wire delay, early, all", lambda net: True),
                        ("wire delay, early, under 20 um", lambda net: length.get(net, 0) < 20),
                        ("wire delay, early, over 200 um", lambda net: length.get(net, 0) > 200)):
        print(row(label, spread([wires_extracted[key][1] - wires_estimate[key][1] for key in keys if test(key[0])])))

    return 0


if __name__ == "__main__":
    sys.exit(main())
