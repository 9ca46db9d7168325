#!/usr/bin/env python3
"""Reset X-propagation check of pau_top in four-state simulation (Icarus).

    check_xprop.py [--design FILE ...] [--expect-miss PORT]
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "xprop"
CONTROLS = ["pos_ready", "drain_valid", "pair0_valid", "pair1_valid", "pair2_valid", "pair3_valid",
            "force0_ready", "force1_ready", "force2_ready", "force3_ready", "reg_ack"]
MIN_CORE_EDGES = 1000
COMPILE_SECONDS = 300
RUN_SECONDS = 600

LINE_MISS = re.compile(r"^MISS (\w+) ([01xz]) at (\d+) ps$")
LINE_DONE = re.compile(r"^DONE (\d+) core edges (\d+) reg edges (\d+) misses$")
LINE_FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")


class Failure(Exception):
    pass


def design_files(rtl):
    package = rtl / "pau_pkg.sv"
    others = sorted(path for path in rtl.glob("*.sv") if path != package)
    return [package] + others + sorted((rtl / "macros").glob("*.sv"))


def run(command, seconds, what):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=seconds, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} timed out after {seconds} s")


def simulate(design, build):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    files = [BENCH / "pau_xprop_tb.sv", BENCH / "ICGx1_ASAP7_75t_R.sv"] + design
    version = run(["iverilog", "-V"], 30, "iverilog -V").stdout.splitlines()
    print(version[0] if version else "iverilog -V printed nothing")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"missing file {missing[0]}")
    if not design:
        raise Failure("no design files")

    # compile
    build.mkdir(parents=True, exist_ok=True)
    image = build / "pau_xprop_tb.vvp"
    image.unlink(missing_ok=True)
    names = [str(path.resolve().relative_to(ROOT)) if path.resolve().is_relative_to(ROOT) else str(path)
             for path in files]
    result = run(["iverilog", "-g2012", "-s", "pau_xprop_tb", "-o", str(image)] + names, COMPILE_SECONDS, "iverilog")
    output = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or not image.is_file():
        errors = list(dict.fromkeys(line for line in output if ": error:" in line or "sorry" in line))
        for line in errors[:8]:
            print(f"  {line}")
        where = sorted({line.split(":")[0] for line in errors})
        raise Failure(f"cannot compile in Icarus: {len(errors)} errors in {' '.join(where) or 'no file named'}")
    sorry = [line for line in output if "sorry" in line]
    if sorry:
        raise Failure(f"Icarus does not support a construct, so the simulation is not the RTL: {sorry[0]}")

    # simulate
    result = run(["vvp", "-n", str(image)], RUN_SECONDS, "vvp")
    (build / "pau_xprop_tb.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"vvp exited with {result.returncode}, see {build / 'pau_xprop_tb.log'}")
    first_miss = {}
    done = None
    for line in (result.stdout + result.stderr).splitlines():
        if LINE_MISS.match(line):
            port, value, time = LINE_MISS.match(line).groups()
            if port not in CONTROLS:
                raise Failure(f"the testbench reports an unknown port: {line}")
            first_miss[port] = (value, int(time))
        elif LINE_DONE.match(line):
            done = tuple(int(value) for value in LINE_DONE.match(line).groups())
        elif not LINE_FINISH.match(line):
            raise Failure(f"unparsed simulator line: {line}")
    if done is None:
        raise Failure("the testbench did not finish (no DONE line)")
    core_edges, reg_edges, misses = done
    if core_edges < MIN_CORE_EDGES or reg_edges == 0:
        raise Failure(f"only {core_edges} clk_core and {reg_edges} clk_reg edges were sampled")
    if bool(misses) != bool(first_miss):
        raise Failure(f"the testbench counts {misses} misses but names {len(first_miss)} ports")
    return core_edges, reg_edges, misses, first_miss


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", nargs="+", type=Path, help="files that stand in for pau_top's RTL")
    parser.add_argument("--expect-miss", metavar="PORT", choices=CONTROLS,
                        help="a broken stand-in: pass only if the check fails on PORT")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of pau_top's RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "xprop")
    args = parser.parse_args()

    design = [Path.cwd() / path for path in args.design] if args.design else design_files(Path.cwd() / args.rtl)
    try:
        core_edges, reg_edges, misses, first_miss = simulate(design, args.build)
    except Failure as failure:
        if args.expect_miss:
            print(f"check-xprop self-test FAIL: the check did not reach its verdict: {failure}")
        else:
            print(f"check-xprop FAIL: {failure}")
        sys.exit(1)

    for port, (value, time) in sorted(first_miss.items(), key=lambda item: item[1][1]):
        print(f"MISS {port} is {value} at {time} ps")

    if args.expect_miss:
        caught = args.expect_miss in first_miss
        verdict = "PASS: the check fails on" if caught else "FAIL: the check missed"
        print(f"check-xprop self-test {verdict} {args.expect_miss} of the stand-in")
        sys.exit(0 if caught else 1)
    if misses:
        print(f"check-xprop FAIL: {misses} unknown samples on {len(first_miss)} control outputs "
              f"in {core_edges} clk_core and {reg_edges} clk_reg edges after reset")
        sys.exit(1)
    print(f"check-xprop PASS: {len(CONTROLS)} control outputs known at {core_edges} clk_core and "
          f"{reg_edges} clk_reg edges, from the eighth edge after reset")


if __name__ == "__main__":
    main()
