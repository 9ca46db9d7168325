#!/usr/bin/env python3
"""Summarize the bench's workload runs on several position sets: PASS_CYCLES, its median and worst.

Exits 2 when a run is broken (it crashed, has no FIGURE line or reports an error other than the
pass length), 1 when every run is sound but a pass took longer than the sweep, and 0 otherwise.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

# header words of a set file, as tb/gen_cases.py writes them
CUTOFF_WORD = 3
PAIRS_WORD = 11
IDEAL_WORD = 16

MISS = re.compile(r"pass_cycles \d+ against the goal of \d+$")


def number(value):
    return f"{value:.1f}" if value % 1 else f"{int(value)}"


def read_header(path):
    words = {}
    address = 0
    with path.open() as lines:
        for line in lines:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                if address > IDEAL_WORD:
                    break
                continue
            words[address] = int(line, 16)
            address += 1
    return words[CUTOFF_WORD], words[PAIRS_WORD], words[IDEAL_WORD]


def read_run(path):
    """PASS_CYCLES of one run, and what makes the run unsound."""
    if not path.exists():
        return None, "no run log"
    text = path.read_text(errors="replace")

    errors = re.findall(r"^ERROR t=\S+ cycle=\d+: (.*)$", text, re.M)
    crash = re.search(r"^%Error.*$", text, re.M)
    first = f", first error: {errors[0]}" if errors else f", {crash.group(0)}" if crash else ""

    status = re.search(r"^exit (\d+)$", text, re.M)
    if status is None or status.group(1) != "0":
        return None, f"the simulation exited with {status.group(1) if status else 'no status'}{first}"

    figure = re.search(r"^FIGURE pass_cycles (\d+)$", text, re.M)
    if figure is None:
        return None, f"no FIGURE pass_cycles line{first}"

    summary = re.search(r"^summary: test workload seed \d+ cycles \d+ errors (\d+)$", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)$", text, re.M)
    if summary is None or verdict is None:
        return None, f"the bench ended without its summary{first}"

    # The bench prints its first 40 errors only; the summary line counts them all.
    misses = [message for message in errors if MISS.search(message)]
    others = int(summary.group(1)) - len(misses)
    if others:
        other = next((message for message in errors if not MISS.search(message)), "not printed")
        return None, f"bench errors besides the pass length: {others}, first error: {other}"
    return int(figure.group(1)), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("seeds", type=int, nargs="+")
    args = parser.parse_args()

    # sets and runs
    rows = []
    for seed in args.seeds:
        name = f"workload_{seed}"
        try:
            cutoff, pairs, ideal = read_header(args.cases / f"{name}.hex")
        except (OSError, KeyError, ValueError) as error:
            rows.append((seed, None, None, None, None, f"set file unreadable: {error}"))
            continue
        cycles, problem = read_run(args.runs / f"{name}.log")
        rows.append((seed, cutoff, pairs, ideal, cycles, problem))
    measured = [row for row in rows if row[5] is None]
    broken = [row for row in rows if row[5] is not None]

    # summary table
    lines = [
        "PASS_CYCLES at the workload density: 512 streamed and 512 home atoms, 1e-4 atoms per",
        "cubic cell of 64 units, CUTOFF_SQ for 40% of the tested pairs inside the cutoff.",
        "Stall cycles are PASS_CYCLES less the sweep length of the set.",
        "",
        f"{'seed':>6}  {'CUTOFF_SQ':>9}  {'kept pairs':>10}  {'PASS_CYCLES':>11}  {'stall cycles':>12}",
    ]
    for seed, cutoff, pairs, ideal, cycles, problem in rows:
        if problem is None:
            lines.append(f"{seed:>6}  {cutoff:>9}  {pairs:>10}  {cycles:>11}  {cycles - ideal:>12}")
        else:
            lines.append(f"{seed:>6}  {cutoff if cutoff is not None else '-':>9}  "
                         f"{pairs if pairs is not None else '-':>10}  {'-':>11}  {'-':>12}  {problem}")
    lines.append("")

    if measured:
        cycles = [row[4] for row in measured]
        stalls = [row[4] - row[3] for row in measured]
        worst = max(measured, key=lambda row: row[4] - row[3])
        lines.append(f"sets measured  {len(measured)} of {len(rows)}")
        lines.append(f"median         PASS_CYCLES {number(statistics.median(cycles))}, "
                     f"{number(statistics.median(stalls))} stall cycles")
        lines.append(f"worst          PASS_CYCLES {worst[4]}, {worst[4] - worst[3]} stall cycles (seed {worst[0]})")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # verdict
    if broken:
        for seed, *_, problem in broken:
            print(f"pass-length FAIL: seed {seed}: {problem}")
        return 2
    missed = [row for row in measured if row[4] > row[3]]
    if missed:
        print(f"pass-length MISS: PASS_CYCLES is above the sweep length of {missed[0][3]} cycles on "
              f"{len(missed)} of {len(measured)} sets, worst {worst[4]} (seed {worst[0]}); "
              f"the pairs and forces match the model on every set")
        return 1
    print(f"pass-length PASS: every set took its sweep length, {measured[0][3]} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
