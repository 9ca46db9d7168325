#!/usr/bin/env python3
"""Read-back of a level's Liberty views: arcs of each view against the layout's own timing"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ARCS = os.path.join(ROOT, "flow", "handoff", "arcs.tcl")
READ_SDC = os.path.join(ROOT, "flow", "handoff", "read_sdc.tcl")
MODES = ("func", "shift")
TIME_LIMIT = 3600

KINDS = {
    "setup": ("input setup", max),
    "hold": ("input hold", max),
    "c2o_max": ("clock to output, late", max),
    "c2o_min": ("clock to output, early", min),
}
OUTPUT_KINDS = ("c2o_max", "c2o_min")
LISTED = 5
SUMMARY = {"setup": "input setup", "hold": "input hold", "c2o_max": "late clock to output",
           "c2o_min": "early clock to output"}
RECORD = re.compile(r"^(setup|hold|c2o_max|c2o_min) (\S+) (\S+) (rise|fall) (-?\d+\.\d+)$")
EXCEPTION = re.compile(r"^exception (setup|hold|c2o_max|c2o_min) (\S+) (\S+) (rise|fall)$")
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


class CheckError(Exception):
    pass


def run(command, log, env):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran out of time ({TIME_LIMIT} s), see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}:\n"
                         + "".join(tail))
    return time.time() - start


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# bench

def write_bench(netlist, level, bench):
    """A module that holds one instance of LEVEL, with the ports of the hand-off netlist"""
    declarations = []
    with open(netlist) as handle:
        header = ""
        for line in handle:
            header += line
            if ";" in line:
                break
        if not re.match(rf"\s*module\s+{re.escape(level)}\s*\(", header):
            raise CheckError(f"{netlist} does not begin with module {level}")
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if not match:
                break
            declarations.append(match.groups())
    if not declarations:
        raise CheckError(f"{netlist} declares no ports for {level}")
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_bench ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(names)


def write_bench_sdc(sdc, bench_sdc):
    """The hand-off SDC's clocks and port loads"""
    kept = [command for command in sdc_commands(sdc) if command.split()[0] in ("create_clock", "set_load")]
    if not any(command.startswith("create_clock") for command in kept):
        raise CheckError(f"{sdc} creates no clock")
    with open(bench_sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def excepted_ports(sdc):
    """Ports named by a path exception of the SDC, whose arcs the layout times by that exception"""
    ports = set()
    for command in sdc_commands(sdc):
        if command.split()[0] in EXCEPTION_COMMANDS:
            for group in re.findall(r"get_ports \{([^}]*)\}", command):
                ports.update(group.split())
    return ports


# arcs

def read_arcs(path):
    if not os.path.isfile(path):
        raise CheckError(f"no arcs were written to {path}")
    arcs = {}
    exceptions = set()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if ended:
                raise CheckError(f"{path}:{number}: line after the end record")
            if line == "end":
                ended = True
            elif match := RECORD.match(line):
                kind, port, clock, edge, value = match.groups()
                arcs[(kind, port, clock, edge)] = float(value)
            elif match := EXCEPTION.match(line):
                exceptions.add(match.groups())
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{path} stops before its end record")
    return arcs, exceptions


def select(arcs, excluded):
    """The worst port of each kind and clock by the view: (kind, clock, port)"""
    best = {}
    for (kind, port, clock, edge), value in arcs.items():
        if port in excluded:
            continue
        pick = KINDS[kind][1]
        key = (kind, clock)
        if key not in best or pick(value, best[key][0]) != best[key][0]:
            best[key] = (value, port)
    return sorted(((kind, clock, port) for (kind, clock), (value, port) in best.items()),
                  key=lambda pick: (pick[1], list(KINDS).index(pick[0])))


def check(arguments, report):
    level = arguments.level
    corners = arguments.corners.split()
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.views, f"{level}.v")
    sdc = os.path.join(arguments.views, f"{level}_func.sdc")
    liberty = arguments.liberty or os.path.join(arguments.views, f"{level}_{{corner}}.lib")
    early_liberty = arguments.early_liberty or os.path.join(arguments.views, f"{level}_{{corner}}_early.lib")
    for path in (netlist, sdc, arguments.layout, arguments.parasitics):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")

    bench = os.path.join(arguments.work, "bench.v")
    bench_sdc = os.path.join(arguments.work, "bench.sdc")
    ports = write_bench(netlist, level, bench)
    write_bench_sdc(sdc, bench_sdc)
    excluded = excepted_ports(sdc)
    report(f"timing {level}: Liberty views in a bench of one instance ({ports} ports, clocks and loads of "
           f"{os.path.basename(sdc)}) against {arguments.layout} with {os.path.basename(arguments.parasitics)}, "
           f"without OCV derates and clock uncertainty, tolerance {arguments.tolerance:g} ps")
    if excluded:
        report(f"  not picked, as their SDC exceptions time them otherwise: {' '.join(sorted(excluded))}")

    failures = []

    # each SDC against the hand-off netlist
    libraries = os.environ.get(f"HANDOFF_LIBS_{corners[0]}", "").split()
    if not libraries:
        raise CheckError(f"HANDOFF_LIBS_{corners[0]} names no libraries")
    for mode in MODES:
        path = os.path.join(arguments.views, f"{level}_{mode}.sdc")
        log = os.path.join(arguments.work, f"sdc_{mode}.log")
        env = dict(os.environ, SDC_LIBS=" ".join(libraries), SDC_NETLIST=netlist, SDC_TOP=level, SDC_FILE=path)
        seconds = run(["sta", "-no_init", "-no_splash", "-exit", READ_SDC], log, env)
        with open(log) as handle:
            text = handle.read()
        complaints = [line for line in text.splitlines()
                      if line.startswith(("Warning", "Error")) and os.path.basename(path) in line]
        if "read_sdc done" not in text:
            failures.append(f"{os.path.basename(path)} was not read to its end, see {log}")
        if complaints:
            failures.append(f"{os.path.basename(path)}: {len(complaints)} warnings, first '{complaints[0]}'")
        report(f"  {os.path.basename(path)}: {len(sdc_commands(path))} commands read with {os.path.basename(netlist)} "
               f"in sta, {len(complaints)} warnings ({seconds:.0f} s)")

    chosen = None
    outputs = None
    rows = []
    beyond = {}
    for corner in corners:
        libraries = os.environ.get(f"HANDOFF_LIBS_{corner}", "").split()
        view = liberty.format(corner=corner)
        early_view = early_liberty.format(corner=corner)
        model_sdc = arguments.model_sdc.format(corner=corner)
        for path in [view, early_view, model_sdc] + libraries:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        if not libraries:
            raise CheckError(f"HANDOFF_LIBS_{corner} names no libraries")

        # The bench reads the early view for its min analysis, as an integrator does.
        model_out = os.path.join(arguments.work, f"view_{corner}.txt")
        model_log = os.path.join(arguments.work, f"view_{corner}.log")
        env = dict(os.environ, ARCS_SIDE="model", ARCS_LIBERTY=view, ARCS_LIBERTY_EARLY=early_view, ARCS_BENCH=bench,
                   ARCS_BENCH_TOP=f"{level}_bench", ARCS_BENCH_SDC=bench_sdc, ARCS_PORTS="all", ARCS_OUT=model_out)
        seconds = run(["sta", "-no_init", "-no_splash", "-exit", ARCS], model_log, env)
        # OpenSTA warns while reading when the early view's ports or arcs do not match the late view's.
        with open(model_log) as handle:
            lines = handle.read().splitlines()
        if "views read" not in lines:
            raise CheckError(f"the bench did not finish reading {os.path.basename(view)} and "
                             f"{os.path.basename(early_view)}, see {model_log}")
        complaints = [line for line in lines[:lines.index("views read")] if line.startswith(("Warning", "Error"))]
        if complaints:
            failures.append(f"{corner}: {len(complaints)} warnings in reading {os.path.basename(view)} and "
                            f"{os.path.basename(early_view)}, first '{complaints[0]}'")
        model, _ = read_arcs(model_out)
        if not model:
            raise CheckError(f"{view} gives no timed arc in the bench")
        if chosen is None:
            chosen = select(model, excluded)
            clocks = sorted({clock for _, clock, _ in chosen})
            report(f"  ports picked in the {corner} view, the worst of each kind and clock: "
                   + "; ".join(f"{KINDS[kind][0]} {port} ({clock})" for kind, clock, port in chosen))
            missing = [f"{KINDS[kind][0]} on {clock}" for kind in ("setup", "c2o_max", "c2o_min") for clock in clocks
                       if not any((picked, on) == (kind, clock) for picked, on, _ in chosen)]
            if missing:
                failures.append(f"no arc to compare for {', '.join(missing)}")
            # The early view moves each output's tables by an amount of its own, so every output is compared.
            outputs = sorted({port for kind, port, _, _ in model if kind in OUTPUT_KINDS} - excluded)
            report(f"  clock to output, early and late, compared at every output ({len(outputs)}), inputs at the "
                   f"picked ports")

        layout_out = os.path.join(arguments.work, f"layout_{corner}.txt")
        env = dict(os.environ, ARCS_SIDE="layout", ARCS_LIBS=" ".join(libraries), ARCS_DB=arguments.layout,
                   ARCS_SDC=model_sdc, ARCS_SPEF=arguments.parasitics, OMP_NUM_THREADS=str(arguments.threads),
                   ARCS_PORTS=" ".join(sorted({port for _, _, port in chosen} | set(outputs))), ARCS_OUT=layout_out)
        seconds += run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), ARCS],
                       os.path.join(arguments.work, f"layout_{corner}.log"), env)
        layout, exceptions = read_arcs(layout_out)
        report(f"  {corner}: {os.path.basename(view)} and, for the min analysis, {os.path.basename(early_view)} "
               f"against the layout with {len(libraries)} libraries ({seconds:.0f} s)")

        keys = [(kind, port, clock, edge) for kind, clock, port in chosen if kind not in OUTPUT_KINDS
                for edge in ("rise", "fall")]
        keys += sorted({key for key in list(model) + list(layout) if key[0] in OUTPUT_KINDS and key[1] in outputs})
        for key in keys:
            kind, port, clock, edge = key
            if key in exceptions:
                report(f"  {corner} {kind} {port} {edge}: timed by an SDC exception in the layout, not compared")
                continue
            if key not in model and key not in layout:
                continue
            if key not in model or key not in layout:
                failures.append(f"{corner} {KINDS[kind][0]} {port} ({clock}, {edge}) only in the "
                                f"{'layout' if key in layout else 'view'}")
                continue
            difference = model[key] - layout[key]
            rows.append((corner, kind, port, clock, edge, model[key], layout[key], difference))
            if abs(difference) > arguments.tolerance:
                beyond.setdefault((corner, kind), []).append(rows[-1])

    # the worst arcs beyond the tolerance, a few of each corner and kind
    for (corner, kind), beyond_rows in beyond.items():
        beyond_rows.sort(key=lambda row: -abs(row[7]))
        for _, _, port, clock, edge, model_value, layout_value, difference in beyond_rows[:LISTED]:
            failures.append(f"{corner} {KINDS[kind][0]} {port} ({clock}, {edge}): view {model_value:.1f} ps, "
                            f"layout {layout_value:.1f} ps, differs by {difference:+.1f} ps")
        if len(beyond_rows) > LISTED:
            failures.append(f"{corner} {KINDS[kind][0]}: {len(beyond_rows) - LISTED} more arcs beyond the tolerance")

    report("")
    report(f"  {'corner':6}  {'arc':24}  {'port':22}  {'clock':9}  {'edge':4}  {'view ps':>9}  {'layout ps':>9}  "
           f"{'view-layout':>11}")
    for corner, kind, port, clock, edge, model_value, layout_value, difference in rows:
        if (kind, clock, port) in chosen:
            report(f"  {corner:6}  {KINDS[kind][0]:24}  {port:22}  {clock:9}  {edge:4}  {model_value:9.1f}  "
                   f"{layout_value:9.1f}  {difference:+11.1f}")
    report("")
    if not rows:
        failures.append("no arc was compared")
        return failures
    report(f"  {len(rows)} arcs compared at {' '.join(corners)}, the picked ones above, largest difference "
           f"{max(abs(row[7]) for row in rows):.1f} ps")
    for corner in corners:
        largest = []
        for kind, label in SUMMARY.items():
            compared = [row for row in rows if row[0] == corner and row[1] == kind]
            if not compared:
                largest.append(f"{label} none")
                continue
            worst = max(compared, key=lambda row: abs(row[7]))
            at = f" at {worst[2]}" if kind in OUTPUT_KINDS else ""
            largest.append(f"{label} {abs(worst[7]):.1f}{at} ({len(compared)} arcs)")
        report(f"  {corner} largest difference in ps: {', '.join(largest)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", required=True, help="corners, each with its libraries in HANDOFF_LIBS_<corner>")
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--liberty", help="view to check instead of the hand-off's, {corner} for the corner")
    parser.add_argument("--early-liberty",
                        help="early view to check instead of the hand-off's, {corner} for the corner")
    parser.add_argument("--layout", required=True, help="final database")
    parser.add_argument("--parasitics", required=True, help="its SPEF")
    parser.add_argument("--model-sdc", required=True, help="SDC that the views were written with, {corner} for the corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", metavar="TEXT")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    failures = []
    try:
        failures = check(arguments, report)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        report(f"  FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    status = 1 if failures else 0
    if arguments.expect_fail is not None:
        if any(arguments.expect_fail in failure for failure in failures):
            verdict, status = f"failed as expected ({arguments.expect_fail})", 0
        elif failures:
            verdict = f"FAIL, no failure names '{arguments.expect_fail}'"
        else:
            verdict, status = f"FAIL, the check passed where it had to fail ({arguments.expect_fail})", 1
    report(f"timing {arguments.level}: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(status)


main()
