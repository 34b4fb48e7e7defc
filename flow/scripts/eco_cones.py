#!/usr/bin/env python3
"""Functional patch of the rst_fab ECO: changed registers and their cones.

Both netlists are flat gate-level Verilog as OpenROAD writes it. Every net gets a
signature by simulating random words from the cut points (registers, ports, macro
outputs), which are keyed by name in both netlists alike. A register whose next
state differs, a new register and every other endpoint whose signature differs
take the patched netlist's cone, which is copied back only as far as a net of the
start netlist with the same signature and the same support.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is too close to a constant to be
# matched: a wide comparator reads 0 in every random word.
DEGENERATE = 64


def words(key):
    """Random words of a cut point: a quarter of them uniform, the others biased to 0 or 1."""
    seed = hashlib.sha256(key.encode()).digest()
    parts = []
    counter = 0
    while sum(len(p) for p in parts) < 6 * WIDTH // 8:
        parts.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    data = b"".join(parts)
    quarter = WIDTH // 4
    chunk = lambda i: int.from_bytes(data[i * quarter // 8:(i + 1) * quarter // 8], "little")
    uniform = chunk(0)
    low = chunk(1) & chunk(2) & chunk(3)
    high = chunk(4) | chunk(5) | chunk(3)
    middle = chunk(2) ^ chunk(5)
    return uniform | (low << quarter) | (high << 2 * quarter) | (middle << 3 * quarter)


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)


def read_liberty(paths):
    """Output functions of the combinational cells, by base name: {cell: {pin: function}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = base_cell(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile("(" + expression + ") & MASK", "<liberty>", "eval")
    return names, code


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.alias = {}
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        token = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.alias[self.clean(left)] = self.clean(right)
        instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + token + r"\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in instance.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [self.clean(b) for b in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = self.clean(net)
            self.insts[self.clean(name)] = (master, connections)

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.replace(" ", "")


def register_name(inst):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", inst)


class Design:
    """Signatures and structure of one netlist in functional mode (scan_en and test_mode at 0)."""

    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.registers = {}
        self.gates = {}
        self.macros = set()
        for name, (master, pins) in netlist.insts.items():
            cell = base_cell(master)
            if cell.startswith(("DFF", "SDFH")):
                self.kind[name] = "flop"
                self.registers[register_name(name)] = name
                if "QN" in pins:
                    self.driver[self.net(pins["QN"])] = (name, "QN")
            elif cell.startswith("ICG"):
                self.kind[name] = "gate"
                if "GCLK" in pins:
                    self.driver[self.net(pins["GCLK"])] = (name, "GCLK")
            elif cell.startswith("TIE"):
                self.kind[name] = "tie"
                for pin, net in pins.items():
                    self.driver[self.net(net)] = (name, pin)
            elif cell in functions:
                self.kind[name] = "comb"
                for pin in functions[cell]:
                    if pin in pins:
                        self.driver[self.net(pins[pin])] = (name, pin)
            else:
                self.kind[name] = "macro"
                self.macros.add(name)
        # macro outputs are the pins whose net has no other driver
        for name in self.macros:
            for pin, net in netlist.insts[name][1].items():
                net = self.net(net)
                if net not in self.driver and net not in netlist.inputs:
                    self.driver[net] = (name, pin)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                net = self.net(net)
                if self.driver.get(net) != (name, pin):
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver.setdefault(port, ("PORT", port))
        self.constants = constants
        self.signature = {}
        self.support_memo = {}

    def net(self, name):
        seen = 0
        while name in self.netlist.alias and seen < 8:
            name = self.netlist.alias[name]
            seen += 1
        return name

    def cut_key(self, net):
        """Key of a cut point driving net, or None for logic."""
        if net in ("1'b0", "1'b1"):
            return "T:TIELOx" if net == "1'b0" else "T:TIEHIx"
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            return "UNDRIVEN"
        if inst == "PORT":
            return "P:" + pin
        kind = self.kind[inst]
        if kind == "flop":
            return "R:" + register_name(inst)
        if kind == "macro":
            return "M:" + inst + "/" + pin
        if kind == "gate":
            return "G:" + inst
        if kind == "tie":
            return "T:" + base_cell(self.netlist.insts[inst][0])[:6]
        return None

    def sig(self, net):
        net = self.net(net)
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            key = self.cut_key(top)
            if key is not None:
                if key == "UNDRIVEN" or key == "T:TIELOx":
                    value = 0
                elif key == "T:TIEHIx":
                    value = MASK
                elif key.startswith("P:") and key[2:] in self.constants:
                    value = MASK if self.constants[key[2:]] else 0
                else:
                    value = words(key)
                self.signature[top] = value
                stack.pop()
                continue
            inst, pin = self.driver[top]
            master, pins = self.netlist.insts[inst]
            names, code = self.functions[base_cell(master)][pin]
            missing = [self.net(pins[n]) for n in names if n in pins and self.net(pins[n]) not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            values = {n: (self.signature[self.net(pins[n])] if n in pins else 0) for n in names}
            values["MASK"] = MASK
            self.signature[top] = eval(code, {}, values)
            stack.pop()
        return self.signature[net]

    def support(self, net):
        """Cut-point keys in the fan-in of a net."""
        net = self.net(net)
        if net in self.support_memo:
            return self.support_memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.support_memo:
                stack.pop()
                continue
            key = self.cut_key(top)
            if key is not None:
                self.support_memo[top] = frozenset() if key.startswith("T:") or key == "UNDRIVEN" or \
                    (key.startswith("P:") and key[2:] in self.constants) else frozenset([key])
                stack.pop()
                continue
            inst, pin = self.driver[top]
            pins = self.netlist.insts[inst][1]
            inputs = [self.net(n) for p, n in pins.items() if p != pin and self.driver.get(self.net(n)) != (inst, p)]
            missing = [n for n in inputs if n not in self.support_memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for n in inputs:
                result |= self.support_memo[n]
            self.support_memo[top] = result
            stack.pop()
        return self.support_memo[net]

    def clock_gate(self, flop):
        """The clock gate ahead of a flop's clock pin, through buffers and inverters, or None."""
        net = self.net(self.netlist.insts[flop][1].get("CLK", ""))
        for _ in range(64):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PORT":
                return None
            if self.kind[inst] == "gate":
                return inst
            if self.kind[inst] != "comb":
                return None
            pins = self.netlist.insts[inst][1]
            inputs = [p for p in pins if p != pin]
            if len(inputs) != 1:
                return None
            net = self.net(pins[inputs[0]])
        return None

    def clock_root(self, flop):
        """The input port that clocks a flop in functional mode."""
        net = self.net(self.netlist.insts[flop][1].get("CLK", ""))
        for _ in range(128):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "PORT":
                return pin
            pins = self.netlist.insts[inst][1]
            if self.kind[inst] == "gate":
                net = self.net(pins["CLK"])
                continue
            if self.kind[inst] != "comb":
                return None
            # through a clock mux, the input that is not constant in functional mode
            candidates = [self.net(n) for p, n in sorted(pins.items()) if p != pin and self.sig(n) not in (0, MASK)]
            if not candidates:
                return None
            net = candidates[0]
        return None

    def next_state(self, flop):
        pins = self.netlist.insts[flop][1]
        data = self.sig(pins["D"]) if "D" in pins else 0
        gate = self.clock_gate(flop)
        enable = self.sig(self.netlist.insts[gate][1]["ENA"]) if gate else MASK
        state = words("R:" + register_name(flop))
        return (enable & data) | (~enable & MASK & state), data, enable, gate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_rst_fab")
    parser.add_argument("--structural", nargs="*", default=[],
                        help="registers (name patterns) whose cones are copied whole, down to nets of at most two cut points")
    args = parser.parse_args()

    raw = read_liberty(args.liberty)
    functions = {cell: {pin: compile_function(f) for pin, f in pins.items()} for cell, pins in raw.items()}
    constants = {"scan_en": 0, "test_mode": 0}
    start = Design(Netlist(args.start), functions, constants)
    patched = Design(Netlist(args.patched), functions, constants)
    report = open(args.report, "w")

    def say(text):
        print("eco_cones: " + text)
        report.write(text + "\n")

    # registers
    new_registers = sorted(set(patched.registers) - set(start.registers))
    lost_registers = sorted(set(start.registers) - set(patched.registers))
    changed_data = []
    changed_enable = []
    for name in sorted(set(patched.registers) & set(start.registers)):
        flop_p = patched.registers[name]
        flop_s = start.registers[name]
        state_p, data_p, enable_p, gate_p = patched.next_state(flop_p)
        state_s, data_s, enable_s, gate_s = start.next_state(flop_s)
        if state_p == state_s:
            continue
        if enable_p != enable_s:
            changed_enable.append((name, gate_s, gate_p))
        else:
            changed_data.append(name)
    structural = [name for name in sorted(set(patched.registers) & set(start.registers))
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.structural)
                  and name not in changed_data and name not in [c[0] for c in changed_enable]]
    say(f"registers: {len(patched.registers)} patched, {len(start.registers)} start, {len(new_registers)} new, "
        f"{len(lost_registers)} gone, {len(changed_data)} with a changed data input, {len(changed_enable)} with a changed clock enable")
    for name in new_registers:
        say(f"  new {name} ({patched.netlist.insts[patched.registers[name]][0]})")
    for name in lost_registers:
        say(f"  gone {name}")
    for name in changed_data:
        say(f"  data {name}")
    for name, gate_s, gate_p in changed_enable:
        say(f"  enable {name} (start gate {gate_s}, patched gate {gate_p})")
    for name in structural:
        say(f"  structure {name}")

    # clock gates: matched by the registers that they gate
    gate_members_p = defaultdict(set)
    gate_members_s = defaultdict(set)
    for name, flop in patched.registers.items():
        gate = patched.clock_gate(flop)
        if gate:
            gate_members_p[gate].add(name)
    for name, flop in start.registers.items():
        gate = start.clock_gate(flop)
        if gate:
            gate_members_s[gate].add(name)
    by_members = {frozenset(m): g for g, m in gate_members_s.items()}
    gate_map = {}
    for gate, members in gate_members_p.items():
        old = members & set(start.registers)
        if frozenset(old) in by_members:
            gate_map[gate] = by_members[frozenset(old)]
    unmatched_gates = sorted(set(gate_members_p) - set(gate_map))
    say(f"clock gates: {len(gate_members_p)} patched, {len(gate_members_s)} start, {len(unmatched_gates)} patched gates "
        f"without a start gate of the same registers")
    for gate in unmatched_gates:
        say(f"  unmatched gate {gate}: {sorted(gate_members_p[gate])[:6]}")

    # other endpoints: output ports and macro inputs
    endpoints = []
    for port in patched.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if start.sig(port) != patched.sig(port):
            endpoints.append(("port", port))
    for inst in sorted(patched.macros):
        if inst not in start.netlist.insts:
            say(f"  macro {inst} missing in the start netlist")
            continue
        for pin, net in patched.netlist.insts[inst][1].items():
            if patched.driver.get(patched.net(net)) == (inst, pin):
                continue
            start_net = start.netlist.insts[inst][1].get(pin)
            if start_net is None or start.sig(start_net) != patched.sig(net):
                endpoints.append(("macro", inst + "/" + pin))
    for kind, name in endpoints:
        say(f"  {kind} input {name} changed")

    # nets of the start netlist by signature, the least buffered first
    def buffered(design, net):
        inst, pin = design.driver.get(net, (None, None))
        if inst in (None, "PORT"):
            return 2 if inst == "PORT" else 3
        master = base_cell(design.netlist.insts[inst][0])
        return 1 if master.startswith(("BUF", "HB")) else 0

    by_signature = {}
    clock_nets = set()
    for inst, (master, pins) in start.netlist.insts.items():
        if start.kind[inst] in ("flop", "gate") and "CLK" in pins:
            clock_nets.add(start.net(pins["CLK"]))
    for net in list(start.driver):
        if net in clock_nets:
            continue
        value = start.sig(net)
        ones = bin(value).count("1")
        if ones < DEGENERATE or ones > WIDTH - DEGENERATE:
            continue
        rank = (buffered(start, net), net)
        if value not in by_signature or rank < by_signature[value][0]:
            by_signature[value] = (rank, net)

    # copy cones
    lines = []
    created_insts = []
    created_nets = []
    built = {}
    built_all = built
    counter = {"inst": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}_net_{counter['net']}"
        created_nets.append(name)
        lines.append(f"net {name}")
        return name

    def new_inst(master, kind):
        counter["inst"] += 1
        name = f"{args.prefix}_{counter['inst']}"
        created_insts.append((name, master, kind))
        lines.append(f"inst {name} {master}")
        return name

    for name in new_registers:
        flop = patched.registers[name]
        master = patched.netlist.insts[flop][0]
        root = patched.clock_root(flop)
        gate = patched.clock_gate(flop)
        if gate:
            say(f"  new register {name} behind clock gate {gate}: not supported")
            sys.exit(1)
        net = new_net()
        created_insts.append((flop, master, "register"))
        lines.append(f"register {flop} {master} {root}")
        lines.append(f"connect {flop} QN {net}")
        built[patched.net(patched.netlist.insts[flop][1]["QN"])] = net

    inverter = "INVx1_ASAP7_75t_L"
    matches = {"same": 0, "inverted": 0}

    built_structural = dict(built_all)

    def build(net, limit=None):
        """A net of the start netlist that carries the patched net's function.

        With a limit, only nets of at most that many cut points are reused."""
        built = built_structural if limit else built_all
        net = patched.net(net)
        if net in built:
            return built[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in built:
                stack.pop()
                continue
            key = patched.cut_key(top)
            if key and key.startswith("R:"):
                flop = start.registers.get(key[2:])
                if flop is None:
                    raise RuntimeError(f"register {key[2:]} is in neither netlist")
                built[top] = start.net(start.netlist.insts[flop][1]["QN"])
                stack.pop()
                continue
            value = patched.sig(top)
            ones = bin(value).count("1")
            if DEGENERATE <= ones <= WIDTH - DEGENERATE:
                found = None
                for candidate, inverted in ((value, False), (~value & MASK, True)):
                    if candidate in by_signature:
                        existing = by_signature[candidate][1]
                        if start.support(existing) == patched.support(top) and \
                                (limit is None or len(patched.support(top)) <= limit):
                            found = (existing, inverted)
                            break
                if found:
                    existing, inverted = found
                    if inverted:
                        output = new_net()
                        inst = new_inst(inverter, "gate")
                        lines.append(f"connect {inst} A {existing}")
                        lines.append(f"connect {inst} Y {output}")
                        built[top] = output
                        matches["inverted"] += 1
                    else:
                        built[top] = existing
                        matches["same"] += 1
                    stack.pop()
                    continue
            if key is not None:
                if key.startswith("P:") and key[2:] not in constants:
                    built[top] = key[2:]
                    stack.pop()
                    continue
                if key.startswith("T:") or key.startswith("P:") or key == "UNDRIVEN":
                    high = key == "T:TIEHIx" or (key.startswith("P:") and constants.get(key[2:], 0))
                    output = new_net()
                    master = "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L"
                    inst = new_inst(master, "tie")
                    lines.append(f"connect {inst} {'H' if high else 'L'} {output}")
                    built[top] = output
                    stack.pop()
                    continue
                raise RuntimeError(f"cut point {key} of {top} has no net in the start netlist")
            inst, pin = patched.driver[top]
            master, pins = patched.netlist.insts[inst]
            inputs = {p: patched.net(n) for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in built]
            if missing:
                stack.extend(missing)
                continue
            if base_cell(master).startswith("BUF") and len(inputs) == 1:
                built[top] = built[next(iter(inputs.values()))]
                stack.pop()
                continue
            copy = new_inst(master, "gate")
            for p, n in sorted(inputs.items()):
                lines.append(f"connect {copy} {p} {built[n]}")
            output = new_net()
            lines.append(f"connect {copy} {pin} {output}")
            built[top] = output
            stack.pop()
        return built[net]

    for name in new_registers:
        flop = patched.registers[name]
        lines.append(f"connect {flop} D {build(patched.netlist.insts[flop][1]['D'])}")
    for name in changed_data:
        flop_p = patched.registers[name]
        flop_s = start.registers[name]
        lines.append(f"reconnect {flop_s} D {build(patched.netlist.insts[flop_p][1]['D'])}")
    for name in structural:
        flop_p = patched.registers[name]
        flop_s = start.registers[name]
        lines.append(f"reconnect {flop_s} D {build(patched.netlist.insts[flop_p][1]['D'], limit=2)}")
    for name, gate_s, gate_p in changed_enable:
        target = gate_map.get(gate_p) if gate_p else None
        if gate_p is None or target is None or target != gate_s:
            say(f"  enable of {name}: start gate {gate_s}, patched gate {gate_p} ({target}): not supported")
            sys.exit(1)
    done_gates = set()
    for name, gate_s, gate_p in changed_enable:
        if gate_s in done_gates:
            continue
        done_gates.add(gate_s)
        lines.append(f"reconnect {gate_s} ENA {build(patched.netlist.insts[gate_p][1]['ENA'])}")
    for kind, name in endpoints:
        if kind == "port":
            lines.append(f"port {name} {build(name)}")
        else:
            inst, pin = name.rsplit("/", 1)
            lines.append(f"reconnect {inst} {pin} {build(patched.netlist.insts[inst][1][pin])}")

    # gates that the rewired inputs leave without a load, as the edit step sweeps them
    load_count = {net: len(loads) + (1 if net in start.netlist.outputs else 0) for net, loads in start.loads.items()}
    work = []
    for line in lines:
        fields = line.split()
        if fields[0] == "reconnect":
            work.append(start.net(start.netlist.insts[fields[1]][1][fields[2]]))
        elif fields[0] == "port":
            inst, pin = start.driver[start.net(fields[1])]
            work.append(start.net(start.netlist.insts[inst][1]["A"]))
    for net in work:
        load_count[net] = load_count.get(net, 1) - 1
    for line in lines:
        fields = line.split()
        if fields[0] in ("connect", "reconnect", "port") and fields[-1] in start.driver:
            load_count[fields[-1]] = load_count.get(fields[-1], 0) + 1
    swept = []
    seen = set()
    while work:
        net = work.pop()
        if net in seen or load_count.get(net, 0) > 0 or net in start.netlist.inputs:
            continue
        inst, pin = start.driver.get(net, (None, None))
        if inst in (None, "PORT") or start.kind[inst] not in ("comb", "tie") or net in clock_nets:
            continue
        if any(start.net(n) in start.netlist.inputs for p, n in start.netlist.insts[inst][1].items() if p != pin):
            continue
        seen.add(net)
        swept.append(inst)
        for p, n in start.netlist.insts[inst][1].items():
            n = start.net(n)
            if p != pin and n != net:
                load_count[n] = load_count.get(n, 1) - 1
                work.append(n)
    swept_masters = defaultdict(int)
    for inst in swept:
        swept_masters[base_cell(start.netlist.insts[inst][0])] += 1
    say(f"swept: {len(swept)} start cells left without a load: " +
        " ".join(f"{m}:{c}" for m, c in sorted(swept_masters.items())))
    for inst in sorted(swept):
        report.write(f"  swept {inst}\n")

    gates = [i for i in created_insts if i[2] == "gate"]
    ties = [i for i in created_insts if i[2] == "tie"]
    registers = [i for i in created_insts if i[2] == "register"]
    say(f"cone: {len(registers)} registers, {len(gates)} gates, {len(ties)} ties, {len(created_nets)} nets; "
        f"{matches['same']} nets of the start netlist reused, {matches['inverted']} through an inverter")
    masters = defaultdict(int)
    for _, master, _ in gates + ties:
        masters[base_cell(master)] += 1
    say("cone cells: " + " ".join(f"{m}:{c}" for m, c in sorted(masters.items())))
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
