#!/usr/bin/env python3
"""Scan shift simulation of a netlist built with the ASAP7 cells"""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = os.path.join(ROOT, "rtl", "macros")
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SEQ", "SIMPLE")
LIBERTY_VTS = ("RVT", "LVT", "SLVT")
THREADS = 4
MARGIN = 8
TIME_LIMIT = 1800

# Yosys reads no statetable, so the clock gates get this model.
ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran out of time ({TIME_LIMIT} s), see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}:\n"
                         + "".join(tail))


# netlists

def write_netlist(database, netlist, log):
    env = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist, OMP_NUM_THREADS=str(THREADS))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
         os.path.join(ROOT, "flow", "scan", "netlist.tcl")], log, env=env)
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no netlist for {database}")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def parse_netlist(path):
    stream = list(tokens(path))
    position = 0
    modules = {}
    module = None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if stream[position] == "[":
            take("[")
            index = take()
            take("]")
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            while take() != ";":
                pass
        elif token == "endmodule":
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if stream[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                span = (msb, lsb)
            while True:
                name = take()
                if span:
                    module.widths[name] = span
                if token != "wire":
                    module.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            master = token
            name = take()
            take("(")
            pins = {}
            while stream[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if stream[position] != ")" else []
                take(")")
                if stream[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((name, master, pins))
    return modules


# cell models

def liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no Liberty file for {group} {vt} under {platform}")
            files.append(found[0])
    return files


def write_cell_models(out, masters):
    """Functional models from Liberty, clock gates added, for the masters used."""
    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files())
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(out, "cells.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", os.path.join(out, "cells.ys")], os.path.join(out, "cells.log"))

    with open(models) as handle:
        text = handle.read()
    gates = [master for master in sorted(masters)
             if master.startswith("ICG") and not re.search(rf"^module\s+{master}\b", text, flags=re.M)]
    with open(models, "a") as handle:
        for master in gates:
            handle.write(ICG_MODEL.format(name=master))

    directions = {}
    for block in re.split(r"^module\s+", text, flags=re.M)[1:]:
        name = block.split("(")[0].strip()
        directions[name] = {pin: kind for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+)", block, flags=re.M)}
    for master in gates:
        directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    missing = sorted(masters - set(directions))
    if missing:
        raise CheckError("no model for cells: " + ", ".join(missing))
    return models, directions


def macro_directions():
    directions = {}
    for path in glob.glob(os.path.join(MACRO_MODELS, "*.sv")):
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
        pins = {}
        for kind, msb, lsb, pin in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            if msb:
                for index in range(int(msb), int(lsb) - 1, -1):
                    pins[f"{pin}[{index}]"] = kind
            else:
                pins[pin] = kind
        directions[name] = pins
    return directions


# chain tracing

# How each scan element passes the chain on: its output pin, its data input, the cycles it
# adds, and whether it inverts. The lockup latches add no cycle.
ELEMENTS = [
    (r"^SDF", "QN", "SI", 1, 1),
    (r"^SDF", "Q", "SI", 1, 0),
    (r"^DFF", "QN", "D", 1, 1),
    (r"^DFF", "Q", "D", 1, 0),
    (r"^(DLL|DHL)", "Q", "D", 0, 0),
    (r"^(BUF|HB)", "Y", "A", 0, 0),
    (r"^INV", "Y", "A", 0, 1),
]


class Tracer:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.directions = dict(cell_directions)
        self.chains = {}
        for module in modules.values():
            pins = {}
            for port, kind in module.ports.items():
                for bit in module.bits(port):
                    pins[bit] = kind
            self.directions[module.name] = pins

    def pin_bits(self, master, pin, width):
        if master in self.modules:
            return self.modules[master].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def drivers(self, module):
        table = {}
        for name, master, pins in module.instances:
            kinds = self.directions.get(master, {})
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    if kinds.get(bit) == "output":
                        table.setdefault(net, []).append((name, master, bit))
        return table

    def connection(self, module, instance, pin):
        name, master, pins = instance
        base = pin.split("[")[0]
        nets = pins.get(base, [])
        bits = self.pin_bits(master, base, len(nets))
        if pin not in bits:
            raise CheckError(f"{module.name}: pin {pin} of {name} ({master}) is not connected")
        return nets[bits.index(pin)]

    def module_chains(self, name):
        """Length, inversion and start of every chain of a module, by scan_out bit."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in module.ports:
                raise CheckError(f"{name} has no port {port}")
        drivers = self.drivers(module)
        instances = {instance[0]: instance for instance in module.instances}
        result = []
        members = set()
        for chain, output in enumerate(module.bits("scan_out")[::-1]):
            net = output
            length = 0
            inversion = 0
            seen = set()
            while True:
                if net in seen:
                    raise CheckError(f"{name} chain {chain} loops at net {net}")
                seen.add(net)
                if net in module.assigns:
                    net = module.assigns[net]
                    continue
                if module.ports.get(net.split("[")[0]) == "input" and net != output:
                    break
                if net.startswith("1'b"):
                    raise CheckError(f"{name} chain {chain} is tied to {net} after {length} flops")
                found = drivers.get(net, [])
                if len(found) != 1:
                    state = "has no driver" if not found else f"has {len(found)} drivers"
                    raise CheckError(f"{name} chain {chain} cannot be traced: net {net} {state} "
                                     f"after {length} flops from scan_out")
                instance, master, pin = found[0]
                if master in self.modules:
                    if not pin.startswith("scan_out"):
                        raise CheckError(f"{name} chain {chain} reaches {instance} ({master}) at {pin}")
                    inner = self.module_chains(master)[int(pin.split("[")[1].rstrip("]"))]
                    length += inner["length"]
                    inversion ^= inner["inversion"]
                    net = self.connection(module, instances[instance], inner["start"])
                    continue
                for pattern, out_pin, in_pin, cycles, inverts in ELEMENTS:
                    if re.match(pattern, master) and pin == out_pin:
                        if cycles:
                            members.add(instance)
                        length += cycles
                        inversion ^= inverts
                        net = self.connection(module, instances[instance], in_pin)
                        break
                else:
                    raise CheckError(f"{name} chain {chain} cannot be traced: {net} is driven by "
                                     f"{instance} ({master}) pin {pin} after {length} flops")
            expected = module.bits("scan_in")[::-1][chain]
            if net != expected:
                raise CheckError(f"{name} chain {chain} starts at {net}, not at {expected}")
            result.append({"length": length, "inversion": inversion, "start": net})

        # scan flops left out
        outside = [instance[0] for instance in module.instances
                   if instance[1].startswith("SDF") and instance[0] not in members]
        if outside:
            raise CheckError(f"{name}: {len(outside)} scan flops are on no chain, "
                             f"for example {', '.join(sorted(outside)[:3])}")
        self.chains[name] = result
        return result


# simulation

# Chains of equal length get different random sections, so that two swapped chains are seen.
def patterns(length, index):
    span = length + MARGIN
    walking_one = "1" + "0" * span
    walking_zero = "0" + "1" * span
    pairs = ("0011" * (span // 4 + 1))[:span]
    alternating = ("01" * (span // 2 + 1))[:span]
    generator = random.Random(index)
    noise = "".join(generator.choice("01") for _ in range(span))
    return walking_one + walking_zero + pairs + alternating + noise


def write_bench(out, design, chains):
    count = len(chains)
    streams = [patterns(chain["length"], index) for index, chain in enumerate(chains)]
    cycles = max(len(stream) + chain["length"] for stream, chain in zip(streams, chains)) + MARGIN
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            row = "".join(stream[cycle] if cycle < len(stream) else "0" for stream in reversed(streams))
            handle.write(row + "\n")

    connections = []
    clocks = []
    for port, kind in design.ports.items():
        if kind != "input":
            value = "scan_out" if port == "scan_out" else ""
        elif port.startswith("clk"):
            clocks.append(port)
            value = "clock"
        elif re.match(r"rst\w*_n$", port):
            value = "1'b0"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f".{port}({value})")
    if not clocks:
        raise CheckError(f"{design.name} has no clock input")

    bench = f"""// Generated by flow/check_scan.py
module scan_bench;

  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [{count - 1}:0] scan_in = '0;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] stimulus [CYCLES];
  int response;

  {design.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #5ns clock = ~clock;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
"""
    with open(os.path.join(out, "bench.sv"), "w") as handle:
        handle.write(bench)
    return streams, clocks


def simulate(out, sources):
    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_bench",
         "-Wno-LATCH", "--Mdir", build, "-o", "scan_bench",
         os.path.join(out, "bench.sv"), *sources],
        os.path.join(out, "verilator.log"))
    run([os.path.join(build, "scan_bench")], os.path.join(out, "simulation.log"), cwd=out)
    with open(os.path.join(out, "response.txt")) as handle:
        return [line.strip() for line in handle if line.strip()]


def judge(name, chain, stream, response, index):
    """Compare one chain's output column with its input, delayed and inverted as traced."""
    observed = "".join(row[-1 - index] for row in response)
    stream = stream + "0" * (len(observed) - len(stream))
    sources = (stream, stream.translate(str.maketrans("01", "10")))

    def shifted(delay, inversion):
        return sources[inversion][:len(observed) - delay]

    length, inversion = chain["length"], chain["inversion"]
    if observed[length:] == shifted(length, inversion):
        return None
    first = next(cycle for cycle, (seen, sent) in enumerate(zip(observed[length:], shifted(length, inversion)))
                 if seen != sent)
    message = (f"{name} chain {index}: scan_out[{index}] differs at cycle {first + length} "
               f"(expected {length} cycles, {'inverted' if inversion else 'not inverted'})")
    if len(set(observed[length:])) == 1:
        return message + f", it stays at {observed[-1]}"
    for delay in range(0, len(observed) // 2):
        for trial in (0, 1):
            if observed[delay:] == shifted(delay, trial):
                return message + f", it shifts in {delay} cycles{' inverted' if trial else ''}"
    return message


def check(arguments):
    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for path in arguments.inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the path")

    # netlists
    netlists = []
    for number, path in enumerate(arguments.inputs):
        if path.endswith(".odb"):
            netlist = os.path.join(out, f"netlist{number}.v")
            write_netlist(os.path.abspath(path), netlist, os.path.join(out, f"netlist{number}.log"))
            netlists.append(netlist)
        else:
            netlists.append(os.path.abspath(path))
    modules = {}
    designs = []
    for netlist in netlists:
        found = parse_netlist(netlist)
        if not found:
            raise CheckError(f"{netlist} holds no module")
        designs.append(list(found)[-1])
        modules.update(found)
    design = modules[designs[0]]

    # models
    defined = set(modules) | {os.path.splitext(os.path.basename(path))[0]
                              for path in glob.glob(os.path.join(MACRO_MODELS, "*.sv"))}
    masters = {master for module in modules.values() for _, master, _ in module.instances} - defined
    models, directions = write_cell_models(out, masters)
    directions.update(macro_directions())

    # chains
    tracer = Tracer(modules, directions)
    chains = tracer.module_chains(design.name)
    for index, chain in enumerate(chains):
        print(f"{design.name} chain {index}: {chain['length']} flops, "
              f"{'inverting' if chain['inversion'] else 'not inverting'}")

    # shift
    streams, clocks = write_bench(out, design, chains)
    sources = [models, *sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv"))), *netlists]
    response = simulate(out, sources)
    failures = [judge(design.name, chain, stream, response, index)
                for index, (chain, stream) in enumerate(zip(chains, streams))]
    failures = [failure for failure in failures if failure]
    if len(response) != len(open(os.path.join(out, "stimulus.txt")).readlines()):
        failures.append(f"{design.name}: the simulation ended after {len(response)} cycles")
    if failures:
        raise CheckError("\n".join(failures))
    lengths = ", ".join(f"{index}: {chain['length']}" for index, chain in enumerate(chains))
    print(f"check_scan: PASS {design.name} ({', '.join(clocks)} at 10 ns), chain lengths {lengths}, "
          f"{len(response)} cycles, {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("inputs", nargs="+", help="design database or netlist, then its hardened blocks")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when the check fails with a message that contains TEXT")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CheckError as error:
        message = str(error)
        if arguments.expect_fail is not None:
            if arguments.expect_fail in message:
                print(f"check_scan: failed as expected: {message}")
                return 0
            print(f"check_scan: FAIL, the message does not name '{arguments.expect_fail}': {message}")
            return 1
        print(f"check_scan: FAIL {message}")
        return 1
    if arguments.expect_fail is not None:
        print(f"check_scan: FAIL, the check passed where it had to fail ({arguments.expect_fail})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
