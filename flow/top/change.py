#!/usr/bin/env python3
"""Cones of a functional change: the registers whose next state differs between two synthesized
netlists of the top, and the new netlist's gates in front of them, as a Tcl patch.

    change.py START_SYNTH NEW_SYNTH REGISTERS PATCH_TCL SUMMARY LEF...

The changed registers are those of the new netlist whose names match the regular expression
REGISTERS, and every new register. Synthesis maps the whole design afresh, so most registers'
gates differ in form from the start's while their function is the same: the expression names
the registers whose function the change touches, and the sign-off's equivalence check proves the
patched layout against the new netlist. The patch names every
gate and register to create, the net of each of their pins and the new data net of each changed
register that the start already has. Nets inside the patch get new names; a net that leaves the
patch is named by the register, port or macro pin that drives it.
"""

import hashlib
import re
import sys

# netlist reading

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def read_lef(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins


def bus_width(pins, name):
    bits = [int(m.group(1)) for pin in pins for m in [re.match(re.escape(name) + r"\[(\d+)\]$", pin)] if m]
    return bits


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_items(text):
    """Terms of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        items = []
        for part in re.findall(r"\\\S+|[^,\s]+", text):
            items.append(part)
        return items
    return [text]


def expand(item, widths):
    """Bits of one connection term, most significant first."""
    item = item.strip()
    match = re.match(r"^(\d+)'([hbd])([0-9a-fA-FxzXZ_]+)$", item)
    if match:
        width = int(match.group(1))
        digits = match.group(3).replace("_", "")
        value = int(digits, {"h": 16, "b": 2, "d": 10}[match.group(2)])
        return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    match = re.match(r"^(" + IDENT + r")\s*\[(\d+):(\d+)\]$", item)
    if match:
        name = clean(match.group(1))
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = clean(item)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, lef):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                             body, re.M):
        for name in names.split(","):
            name = clean(name)
            if high:
                widths[name] = (int(high), int(low))
            if kind in ("input", "output"):
                bits = expand(name, widths) if high else [name]
                for bit in bits:
                    ports[bit] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = clean(name)
        pins = {}
        masterpins = lef.get(master)
        if masterpins is None:
            raise SystemExit(f"change.py: no LEF for {master} ({name})")
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            if not net.strip():
                continue
            bits = []
            for item in split_items(net):
                bits.extend(expand(item, widths))
            if pin in masterpins:
                pins[pin] = bits[0]
            else:
                indices = sorted(bus_width(masterpins, pin), reverse=True)
                if len(indices) != len(bits):
                    raise SystemExit(f"change.py: {name}.{pin} has {len(bits)} bits against {len(indices)}")
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"change.py: {path} has assignments, which this script does not read")
    return cells, ports


class Netlist:
    def __init__(self, path, lef):
        self.cells, self.ports = read_netlist(path, lef)
        self.lef = lef
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"change.py: {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        self.memo = {}

    def direction(self, master, pin):
        return self.lef[master].get(pin, self.lef[master].get(re.sub(r"\[\d+\]$", "", pin), "INPUT"))

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL")) \
            or master.startswith(("TIEHI", "TIELO"))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)
                and not master.startswith("ICG")}

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(master, pin) != "OUTPUT"]

    def key(self, net):
        """Digest of the logic in front of a net"""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.source(top)
            if source is not None:
                self.memo[top] = hashlib.sha1(repr(source).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.driver[top]
            pending = [n for _, n in self.inputs(name) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            parts = (master, pin, tuple((p, self.memo[n]) for p, n in self.inputs(name)))
            self.memo[top] = hashlib.sha1(repr(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def source(self, net):
        """The leaf that drives a net, or None behind a gate"""
        if net.startswith("const:"):
            return ("const", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name == "port":
            return ("port", pin)
        if self.cells[name][0].startswith(("TIEHI", "TIELO")):
            return ("tie", self.cells[name][0][:5])
        if self.is_leaf_cell(name):
            return ("cell", name, pin)
        return None

    def data_key(self, name):
        return tuple((pin, self.key(net)) for pin, net in self.inputs(name) if pin not in ("CLK",))


def by_signal(registers):
    names = {}
    for name in registers:
        signal = re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)
        if signal in names:
            raise SystemExit(f"change.py: registers {names[signal]} and {name} have one signal name")
        names[signal] = name
    return names


def main():
    start_path, new_path, pattern, patch_path, summary_path = sys.argv[1:6]
    lef = read_lef(sys.argv[6:])
    start = Netlist(start_path, lef)
    new = Netlist(new_path, lef)

    # changed registers
    # Synthesis names a register after its signal and its generic cell type, so a register whose
    # reset or enable changed keeps its signal name and takes a new suffix. The start's register is
    # renamed to the new netlist's name.
    start_registers = start.registers()
    new_registers = new.registers()
    start_by_signal = by_signal(start_registers)
    new_by_signal = by_signal(new_registers)
    removed = sorted(start_by_signal[signal] for signal in start_by_signal.keys() - new_by_signal.keys())
    added = sorted(new_by_signal[signal] for signal in new_by_signal.keys() - start_by_signal.keys())
    kept = sorted(new_by_signal[signal] for signal in new_by_signal.keys() & start_by_signal.keys())
    start_name = {new_by_signal[signal]: start_by_signal[signal] for signal in new_by_signal.keys() & start_by_signal.keys()}
    renamed = [name for name in kept if start_name[name] != name]
    changed = [name for name in kept if re.search(pattern, name)]
    unlisted = [name for name in added + renamed if not re.search(pattern, name)]
    if removed or unlisted or not changed:
        raise SystemExit("change.py: registers gone from the new netlist: " + " ".join(removed[:20])
                         + "; new or renamed registers that the expression leaves out: " + " ".join(unlisted[:20])
                         + f"; {len(changed)} changed registers")
    differ = sum(1 for name in kept if new.data_key(name) != start.data_key(start_name[name]))

    # gates in front of them
    gates = set()
    stack = []
    for name in added + changed:
        stack.extend(net for pin, net in new.inputs(name) if pin != "CLK")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.source(net) is not None:
            continue
        name, _ = new.driver[net]
        gates.add(name)
        stack.extend(n for _, n in new.inputs(name))

    # nets: inside the patch, or named by their leaf
    created = set(gates) | set(added)
    net_names = {}

    def reference(net):
        if net.startswith("const:"):
            return ["const", net[6:]]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"change.py: {net} has no driver in the new netlist")
        name, pin = source
        if name == "port":
            return ["port", pin]
        if name in created:
            if net not in net_names:
                net_names[net] = f"change_net_{len(net_names)}"
            return ["new", net_names[net]]
        return ["leaf", name, pin]

    lines = ["# Generated by flow/top/change.py; do not edit, rerun the script."]
    for name in renamed:
        lines.append("lappend change_renames " + tcl_item([start_name[name], name]))
    for name in sorted(created):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in added:
                connections.append([pin, "clock", net])
            elif new.direction(master, pin) == "OUTPUT":
                if net not in net_names:
                    net_names[net] = f"change_net_{len(net_names)}"
                connections.append([pin, "new", net_names[net]])
            else:
                connections.append([pin] + reference(net))
        kind = "register" if name in added else "gate"
        lines.append("lappend change_cells " + tcl_item([kind, name, master, connections]))
    for name in changed:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin != "CLK" and new.direction(master, pin) != "OUTPUT":
                lines.append("lappend change_inputs " + tcl_item([name, pin] + reference(net)))
    # start registers on each new register's clock, whose leaves and chains the new ones join
    new_name = {start_name[name]: name for name in kept}
    clocks = sorted({new.cells[name][1].get("CLK") for name in added})
    for clock in clocks:
        if clock is None or new.source(clock) != ("port", clock):
            raise SystemExit(f"change.py: a new register's clock {clock} is not a clock port")
        peers = sorted(new_name[name] for name in start_registers if start.cells[name][1].get("CLK") == clock)
        lines.append("dict set change_clock_peers " + tcl_word(clock) + " " + tcl_item(peers))
    open(patch_path, "w").write("\n".join(lines) + "\n")

    summary = [f"registers added {len(added)}", f"registers changed {len(changed)}", f"gates {len(gates)}",
               f"registers whose gates differ in form {differ}", f"registers renamed {len(renamed)}"]
    summary += [f"added {name}" for name in added] + [f"changed {name}" for name in changed]
    summary += [f"renamed {start_name[name]} to {name}" for name in renamed]
    open(summary_path, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


def tcl_item(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_item(item) for item in value) + "}"
    return tcl_word(value)


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_.:\-]+", text):
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    main()
