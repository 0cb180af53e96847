#!/usr/bin/env python3
# Power budget of one routed level by unit, cell class, clock gating and macro, from sign-off's power outputs.

import argparse
import json
import math
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

# units by instance prefix, first match wins
UNITS = {
    "corrector": [
        (r"u_terms\.", "terms"),
        (r"u_coef_products\.", "products"),
        (r"u_sum_tree\.", "sum tree"),
        (r"u_round_sat\.", "round and saturate"),
        (r"u_coef_banks\.", "coefficient banks"),
        (r"u_history\.", "history"),
        (r"u_capture\.", "capture"),
        (r"u_regs\.", "register slice"),
        (r"u_inputs\.", "input registers"),
    ],
    "greenfinch_dpc": [
        (r"u_row[0-9]+\.", "row stations"),
        (r"u_(north|south)\.", "port registers"),
        (r"u_slot\.", "slot control"),
        (r"u_engine\.g_row\[[0-9]+\]\.u_rf\.", "register files"),
        (r"u_engine\.", "engine"),
        (r"u_(ahb|cross)\.", "AHB"),
        (r"u_hub\.", "register hub"),
        (r"u_(rst|hrst)_sync\.", "reset"),
        (r"u_align\.", "loopback alignment"),
        (r"u_corr[0-9]+$", "partitions"),
    ],
}
WINDOW_BUS = "window bus"
PARTITION_UNIT = "partitions"
STATION_BLOCK = re.compile(r"^(u_row[0-9]+|u_north|u_south|u_corr[0-9]+)$")

CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
MACRO = re.compile(r"^(fakeram|fakeregfile|corrector$)")
ENABLE_PINS = ("ce_in", "we_in", "wen_in", "ren_in")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(value, places=1):
    return "n/a" if value is None else f"{100 * value:.{places}f}"


def is_flop(cell):
    return re.match(r"^(DFF|SDF)", cell) is not None


def is_icg(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return STD_CELL.search(cell) is not None and re.match(r"^(BUF|INV)", cell) is not None


def threshold(cell):
    match = STD_CELL.search(cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


def is_clock_pin(cell, pin):
    if STD_CELL.search(cell):
        return pin == "CLK"
    return "clk" in pin.lower()


# instances.tsv

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is {first!r}, expected {header!r}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line is cut off (no newline)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise InputError(f"{path}:{number}: empty instance or cell name")
            try:
                values = [float(text) for text in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: non-numeric power in {fields[2:]!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise InputError(f"{path}:{number}: power must be finite and not negative: {fields[2:]!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise InputError(f"{path}:{number}: total_w {total} is not the sum of its parts")
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    return rows


# activity.tcl

# The file ends with the loop that applies the values, which is read no further.
ACTIVITY_APPLY = "foreach {objects setter} "
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applied = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith(ACTIVITY_APPLY):
                applied = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: non-numeric activity {line[:80]!r}")
            if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                raise InputError(f"{path}:{number}: activity out of range {line[:80]!r}")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (toggles, duty)
    if not activity:
        raise InputError(f"{path}: no activity lines")
    if not applied:
        raise InputError(f"{path}: ends before the loop that applies the activity (cut off?)")
    return activity


# report.json

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    values = {}
    for label, key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise InputError(f"{path}: figure {key} is missing or not a number")
        values[label] = value
    return report.get("top"), values


# Liberty clock pin energy

def read_clock_energy(paths):
    energy = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        volts = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        if not volts or not load:
            raise InputError(f"{path}: no voltage_unit or capacitive_load_unit")
        volt_scale = 1e-3 if volts.group(1) else 1.0
        cap_scale = float(load.group(1)) * (1e-15 if load.group(2).lower() == "ff" else 1e-12)
        scale = cap_scale * volt_scale * volt_scale
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for position, pin in enumerate(pins):
                stop = pins[position + 1].start() if position + 1 < len(pins) else len(body)
                group = body[pin.end():stop]
                if not re.search(r"\bclock\s*:\s*true", group):
                    continue
                numbers = []
                for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", group):
                    numbers += [float(item) for item in re.findall(r"[-+0-9.eE]+", table)]
                if not numbers:
                    continue
                if max(numbers) - min(numbers) > 1e-9:
                    raise InputError(f"{path}: clock pin {cell.group(1)}/{pin.group(1)} energy is not one constant")
                energy[(cell.group(1), pin.group(1))] = numbers[0] * scale
    return energy


# netlist

TOKEN = re.compile(r"\\(\S+)(?:\s|$)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", " ", text)
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastindex
            self.tokens.append(("id" if kind in (1, 2) else "const" if kind == 3 else "num" if kind == 4 else "sym",
                                match.group(kind)))
        self.position = 0
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        self.parse()

    def fail(self, message):
        raise InputError(f"{self.path}: {message} near token {self.position}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "eof" or (value is not None and token[1] != value):
            self.fail(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.peek()
            if kind == "eof":
                self.fail("no endmodule")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for a, b in zip(left, right):
                    if a and b:
                        self.alias[a] = b
            else:
                self.instance()

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()[1]
            if bits:
                self.vectors[name] = bits
            names = self.expand(name)
            if direction == "input":
                self.inputs.update(names)
            elif direction in ("output", "inout"):
                self.outputs.update(names)
            if self.take()[1] == ";":
                break

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            width = re.match(r"\d*", word).group(0)
            return [None] * (int(width) if width else 1)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                bit = self.take()[1]
                if self.peek()[1] == ":":
                    self.fail("part selects are not supported")
                self.take("]")
                return [f"{word}[{bit}]"]
            return self.expand(word)
        self.fail(f"unexpected {word!r} in a connection")

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def connect(self):
        def resolve(net):
            seen = 0
            while net in self.alias and seen < 100:
                net, seen = self.alias[net], seen + 1
            return net

        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.out_pins = defaultdict(list)
        self.in_pins = defaultdict(list)
        pending = []
        for name, (cell, pins) in self.instances.items():
            standard = STD_CELL.search(cell) is not None
            for pin, net in pins.items():
                if net is None:
                    continue
                net = resolve(net)
                if standard:
                    if pin in CELL_OUTPUTS:
                        self.drivers[net].append((name, pin))
                    else:
                        self.sinks[net].append((name, pin))
                else:
                    pending.append((name, pin, net))
        # Macro pin directions are not in the netlist, so a macro pin counts as an output when nothing else drives its net.
        input_nets = {resolve(net) for net in self.inputs}
        for name, pin, net in pending:
            if net not in self.drivers and net not in input_nets:
                self.drivers.setdefault(f"\0{net}", []).append((name, pin))
            else:
                self.sinks[net].append((name, pin))
        for key in [key for key in self.drivers if key.startswith("\0")]:
            self.drivers[key[1:]] += self.drivers.pop(key)
        for net, pins in self.drivers.items():
            for name, pin in pins:
                self.out_pins[name].append(net)
        for net, pins in self.sinks.items():
            for name, pin in pins:
                self.in_pins[name].append((pin, net))
        self.input_nets = input_nets
        self.output_nets = {resolve(net) for net in self.outputs}
        self.resolve = resolve


# analysis

def unit_of(name, rules):
    for pattern, unit in rules:
        if pattern.match(name):
            return unit
    return None


def layered_vote(seeds, neighbours, free):
    found = {}
    frontier = dict(seeds)
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for name, unit in frontier.items():
            for other in neighbours(name):
                if other in free and other not in found:
                    votes[other][unit] += 1
        frontier = {}
        for other, tally in votes.items():
            unit = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
            found[other] = unit
            frontier[other] = unit
    return found


def clock_tree(netlist):
    sinks = set()
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and (is_flop(cell) or is_icg(cell) or not STD_CELL.search(cell)) and is_clock_pin(cell, pin):
                sinks.add(netlist.resolve(net))

    # clock ports: walk back from clock pins through repeaters and clock gates
    ports = set()
    seen = set()
    stack = list(sinks)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.input_nets:
            ports.add(net)
        for name, pin in netlist.drivers.get(net, []):
            cell = netlist.instances[name][0]
            if is_repeater(cell):
                stack += [source for _, source in netlist.in_pins[name]]
            elif is_icg(cell) and pin == "GCLK":
                stack += [source for sink_pin, source in netlist.in_pins[name] if sink_pin == "CLK"]

    # tree: walk forward from the clock ports through repeaters and clock gates
    tree = {}
    gates = {}
    visited = set()
    stack = [(port, port) for port in ports]
    while stack:
        net, root = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in netlist.sinks.get(net, []):
            cell = netlist.instances[name][0]
            if is_repeater(cell):
                tree[name] = root
                stack += [(out, root) for out in netlist.out_pins[name]]
            elif is_icg(cell) and pin == "CLK":
                gates[name] = root
                stack += [(out, root) for out in netlist.out_pins[name]]
    return sorted(ports), tree, gates


def pin_activity(activity, name, pin):
    return activity.get(f"{name}.{pin}")


def idle_share(flops, cells, activity, power):
    clocked = changed = 0.0
    watts = 0.0
    missing = 0
    for name in flops:
        cell, pins = cells[name]
        watts += power[name][4]
        clock = pin_activity(activity, name, "CLK")
        outputs = [pin_activity(activity, name, pin) for pin in ("Q", "QN") if pin in pins and pins[pin] is not None]
        outputs = [value for value in outputs if value]
        if not clock or not outputs:
            missing += 1
            continue
        clocked += clock[0] / 2
        changed += max(value[0] for value in outputs)
    share = 1 - changed / clocked if clocked else None
    return share, watts, missing


def table(title, headers, rows, notes=()):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = []
        for index, (cell, width) in enumerate(zip(row, widths)):
            text = str(cell)
            numeric = re.fullmatch(r"[-+0-9.e]+|n/a", text) is not None
            cells.append(text.rjust(width) if numeric and index else text.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    lines.append("")
    for note in notes:
        lines.append(note)
        lines.append("")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power budget of one routed level from sign-off's power outputs.")
    parser.add_argument("instances", help="power/instances.tsv")
    parser.add_argument("activity", help="activity/activity.tcl")
    parser.add_argument("report", help="report.json")
    parser.add_argument("netlist", help="routed flat netlist (final.v)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="macro Liberty whose clock pin energy splits the macro power (repeatable)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro (its macro_mw setting)")
    args = parser.parse_args()

    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    top, figures = read_report(args.report)
    energy = read_clock_energy(args.liberty)
    netlist = Netlist(args.netlist)
    netlist.connect()

    if netlist.module not in UNITS:
        raise InputError(f"{args.netlist}: no unit list for module {netlist.module}")
    if top is not None and top != netlist.module:
        raise InputError(f"{args.report} is for {top}, the netlist for {netlist.module}")
    leaves = netlist.instances
    if len(power) < len(leaves):
        raise InputError(f"{args.instances}: {len(power)} rows, fewer than the netlist's {len(leaves)} leaf instances")
    absent = [name for name in leaves if name not in power]
    if absent:
        raise InputError(f"{args.instances}: {len(absent)} netlist instances have no row, e.g. {absent[0]}")
    for name, (cell, _) in leaves.items():
        if power[name][0] != cell:
            raise InputError(f"{args.instances}: {name} is {power[name][0]}, the netlist says {cell}")

    # sign-off adds macro_mw to its figures, not to instances.tsv
    added = {}
    for setting in args.macro_mw:
        match = re.match(r"^(\w+)=([0-9.eE+-]+)$", setting)
        if not match:
            raise InputError(f"--macro-mw {setting}: expected CELL=MW")
        hits = [name for name, row in power.items() if row[0] == match.group(1)]
        if not hits:
            raise InputError(f"--macro-mw {setting}: no instance of {match.group(1)}")
        for name in hits:
            added[name] = float(match.group(2)) * 1e-3
            cell, internal, switching, leakage, total = power[name]
            power[name] = (cell, internal, switching, leakage, total + added[name])

    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[netlist.module]]
    ports, tree, gates = clock_tree(netlist)

    # classes
    classes = {}
    for name, (cell, *_rest) in power.items():
        if PHYSICAL.match(cell):
            classes[name] = "fill, decap, tap"
        elif name.startswith("spare_"):
            classes[name] = "spares"
        elif name in tree:
            classes[name] = "clock tree"
        elif is_icg(cell):
            classes[name] = "clock gates"
        elif is_flop(cell):
            classes[name] = "flops"
        elif MACRO.match(cell):
            classes[name] = "macros"
        elif cell.startswith("TIE"):
            classes[name] = "ties"
        elif threshold(cell):
            classes[name] = f"logic {threshold(cell)}"
        else:
            classes[name] = "other"
    if any(name not in leaves and classes[name] != "fill, decap, tap" for name in power):
        extra = next(name for name in power if name not in leaves and classes[name] != "fill, decap, tap")
        raise InputError(f"{args.instances}: {extra} is not in the netlist")

    # units: by name, then the window bus, then forward and backward through unnamed cells
    units = {}
    how = {}
    for name in leaves:
        if classes[name] == "clock tree":
            units[name], how[name] = "clock tree", "clock"
        elif classes[name] == "spares":
            units[name], how[name] = "spares", "name"
        else:
            unit = unit_of(name, rules)
            if unit:
                units[name], how[name] = unit, "name"
    free = {name for name in leaves if name not in units}

    def block(name):
        return name.split(".")[0]

    if netlist.module == "greenfinch_dpc":
        for name in sorted(free):
            if not is_repeater(leaves[name][0]):
                continue
            source = None
            walker, hops = name, 0
            while hops < 200:
                nets = [net for _, net in netlist.in_pins[walker]]
                drivers = [driver for net in nets for driver, _ in netlist.drivers.get(net, [])]
                if len(drivers) != 1:
                    break
                walker, hops = drivers[0], hops + 1
                if walker not in free or not is_repeater(leaves[walker][0]):
                    source = walker if walker not in free else None
                    break
            if source is None or not STATION_BLOCK.match(block(source)):
                continue
            ends = set()
            stack, seen = [name], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for net in netlist.out_pins[current]:
                    if net in netlist.output_nets:
                        ends.add("port")
                    for sink, _ in netlist.sinks.get(net, []):
                        if sink in free and is_repeater(leaves[sink][0]):
                            stack.append(sink)
                        else:
                            ends.add(block(sink) if sink not in free else "logic")
            if ends and all(STATION_BLOCK.match(end) for end in ends) and ends - {block(source)}:
                units[name], how[name] = WINDOW_BUS, "window"
        free = {name for name in free if name not in units}

    seeds = {name: unit for name, unit in units.items() if how[name] == "name" and unit not in (PARTITION_UNIT, "spares")}

    def fan_in(name):
        for _, net in netlist.in_pins[name]:
            for driver, _ in netlist.drivers.get(net, []):
                yield driver

    def fan_out(name):
        for net in netlist.out_pins[name]:
            for sink, _ in netlist.sinks.get(net, []):
                yield sink

    forward = layered_vote(seeds, fan_in, free)
    for name, unit in forward.items():
        units[name], how[name] = unit, "forward"
    free = {name for name in free if name not in units}
    for name, unit in layered_vote({**seeds, **forward}, fan_out, free).items():
        units[name], how[name] = unit, "backward"
    for name in leaves:
        if name not in units:
            units[name], how[name] = "unassigned", "none"
    for name in power:
        if name not in leaves:
            units[name], how[name] = "fill, decap, tap", "physical"

    total_watts = sum(row[4] for row in power.values())

    # 1. figures
    rows = [(label, f"{figures[label]:.3f}") for label, _ in FIGURES]
    rows.append(("instances.tsv", mw(total_watts - sum(added.values()))))
    rows.append(("macro_mw added", mw(sum(added.values()))))
    rows.append(("instances.tsv and macro_mw", mw(total_watts)))
    notes = [f"The instances and the added macro power differ from the report's total by "
             f"{total_watts * 1e3 - figures['total']:+.3f} mW. All tables below include the added macro power."]
    table(f"Power groups of {netlist.module} (report.json)", ["group", "mW"], rows, notes)

    # 2. units
    unit_order = [unit for _, unit in UNITS[netlist.module]]
    if netlist.module == "greenfinch_dpc":
        unit_order.insert(unit_order.index("slot control"), WINDOW_BUS)
    unit_order += ["clock tree", "spares", "fill, decap, tap", "unassigned"]
    per_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, unit in units.items():
        entry = per_unit[unit][how[name]]
        entry[0] += 1
        entry[1] += power[name][4]
    rows = []
    for unit in unit_order:
        named = per_unit[unit]["name"]
        traced = [per_unit[unit][key] for key in ("window", "forward", "backward", "clock", "physical", "none")]
        cells = named[0] + sum(entry[0] for entry in traced)
        watts = named[1] + sum(entry[1] for entry in traced)
        by_rule = [per_unit[unit][key] for key in ("window", "forward", "backward")]
        rows.append((unit, cells, named[0], sum(entry[0] for entry in by_rule),
                     mw(sum(entry[1] for entry in by_rule)), mw(watts), pct(watts / total_watts)))
    rows.append(("total", len(power), "", "", "", mw(total_watts), pct(1.0)))
    rule_totals = {key: [0, 0.0] for key in ("window", "forward", "backward", "none")}
    for name, rule in how.items():
        if rule in rule_totals:
            rule_totals[rule][0] += 1
            rule_totals[rule][1] += power[name][4]
    notes = [
        "Cells are named when their instance name carries the unit's prefix. "
        f"Forward rule (unit of the nearest named cell that the output reaches through unnamed cells): "
        f"{rule_totals['forward'][0]} cells, {mw(rule_totals['forward'][1])} mW. "
        f"Backward rule (for cells that reach only ports or partitions, unit of the nearest assigned driver): "
        f"{rule_totals['backward'][0]} cells, {mw(rule_totals['backward'][1])} mW. "
        f"Unassigned (no named cell either way): {rule_totals['none'][0]} cells, "
        f"{mw(rule_totals['none'][1])} mW.",
    ]
    if netlist.module == "greenfinch_dpc":
        notes.append(
            f"Window bus rule (repeater chains from a station or partition to other stations or partitions): "
            f"{rule_totals['window'][0]} cells, {mw(rule_totals['window'][1])} mW.")
    table(f"Power by unit of {netlist.module}",
          ["unit", "cells", "named", "by rule", "by rule mW", "mW", "%"], rows, notes)

    # 3. classes
    class_order = ["clock tree", "clock gates", "flops", "logic RVT", "logic LVT", "logic SLVT",
                   "macros", "spares", "ties", "fill, decap, tap", "other"]
    per_class = defaultdict(lambda: [0, 0.0])
    for name, cls in classes.items():
        per_class[cls][0] += 1
        per_class[cls][1] += power[name][4]
    rows = [(cls, per_class[cls][0], mw(per_class[cls][1]), pct(per_class[cls][1] / total_watts))
            for cls in class_order if per_class[cls][0] or cls != "other"]
    rows.append(("total", len(power), mw(total_watts), pct(1.0)))
    named_clock = {name for name in leaves if re.match(r"^(clkbuf_|clkload|sram_clock_)", name)}
    notes = [f"Clock tree cells are the buffers and inverters on nets from the clock ports "
             f"({', '.join(ports)}) to the clock pins: {len(tree)} cells, of which "
             f"{len(set(tree) - named_clock)} are not named ``clkbuf_*``, ``clkload*`` or ``sram_clock_*``, "
             f"and {len(named_clock - set(tree))} so named cells are off the tree."]
    table(f"Power by cell class of {netlist.module}", ["class", "cells", "mW", "%"], rows, notes)

    # 4. flops by unit, and behind each clock gate
    flops_by_unit = defaultdict(list)
    for name, (cell, _) in leaves.items():
        if is_flop(cell) and classes[name] == "flops":
            flops_by_unit[units[name]].append(name)
    rows = []
    every = []
    missing_total = 0
    for unit in unit_order:
        if not flops_by_unit[unit]:
            continue
        share, watts, missing = idle_share(flops_by_unit[unit], leaves, activity, power)
        missing_total += missing
        every += flops_by_unit[unit]
        rows.append((unit, len(flops_by_unit[unit]), mw(watts), pct(share, 2)))
    share, watts, _ = idle_share(every, leaves, activity, power)
    rows.append(("all flops", len(every), mw(watts), pct(share, 2)))
    notes = ["Idle share is the part of the clocked cycles (clock pin toggles / 2) on which the output does not "
             "change, weighted by clocked cycles. "
             f"{missing_total} flops have no activity on their clock or output pin and are left out of the share."]
    table(f"Flops by unit of {netlist.module}", ["unit", "flops", "mW", "idle %"], rows, notes)

    rows = []
    for gate in sorted(gates):
        cell, pins = leaves[gate]
        reached = set()
        macros = set()
        stack = [netlist.resolve(pins["GCLK"])] if pins.get("GCLK") else []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in netlist.sinks.get(net, []):
                sink_cell = leaves[sink][0]
                if sink in tree:
                    stack += netlist.out_pins[sink]
                elif is_flop(sink_cell) and pin == "CLK":
                    reached.add(sink)
                elif MACRO.match(sink_cell):
                    macros.add(sink)
        share, watts, _ = idle_share(sorted(reached), leaves, activity, power)
        enable = pin_activity(activity, gate, "ENA")
        clock_in = pin_activity(activity, gate, "CLK")
        clock_out = pin_activity(activity, gate, "GCLK")
        open_share = clock_out[0] / clock_in[0] if clock_in and clock_out and clock_in[0] else None
        rows.append((gate, len(reached), len(macros), mw(watts), pct(share, 2),
                     pct(enable[1], 2) if enable else "n/a", pct(open_share, 2)))
    notes = ["Enable duty is the ENA pin's duty, and gated clock is the share of clock edges that pass the gate "
             "(GCLK toggles over CLK toggles). Idle % counts the flops behind the gate."]
    table(f"Clock gates of {netlist.module}",
          ["gate", "flops", "macros", "flop mW", "idle %", "enable duty %", "gated clock %"], rows, notes)

    # 5. clock tree and macros
    rows = []
    for port in ports:
        members = [name for name, root in tree.items() if root == port]
        rows.append((port, len(members), mw(sum(power[name][4] for name in members)),
                     f"{activity.get(port, (0, 0))[0]:.4g}"))
    rows.append(("all", len(tree), mw(sum(power[name][4] for name in tree)), ""))
    table(f"Clock tree of {netlist.module}", ["clock port", "buffers", "mW", "toggles/s"], rows)

    rows = []
    notes = []
    for name in sorted(name for name in leaves if MACRO.match(leaves[name][0])):
        cell, pins = leaves[name]
        clock_watts = 0.0
        split = True
        clock_text = []
        for pin in sorted(pin for pin in pins if is_clock_pin(cell, pin)):
            toggles = pin_activity(activity, name, pin)
            clock_text.append(f"{pin} {toggles[0]:.4g}" if toggles else f"{pin} n/a")
            if (cell, pin) in energy and toggles:
                clock_watts += energy[(cell, pin)] * toggles[0]
            else:
                split = False
        enables = []
        for pin in ENABLE_PINS:
            if pin in pins:
                value = pin_activity(activity, name, pin)
                enables.append(f"{pin} {pct(value[1], 2) if value else 'n/a'}")
        internal = power[name][1]
        if split and clock_watts > internal * (1 + 1e-6):
            raise InputError(f"{name}: clock pin power {clock_watts} W exceeds its internal power {internal} W")
        rest = power[name][4] - added.get(name, 0.0) - clock_watts
        rows.append((name, cell, mw(power[name][4]), mw(added.get(name, 0.0)), ", ".join(clock_text),
                     mw(clock_watts) if split else "not split",
                     mw(rest) if split else "",
                     ", ".join(enables) if enables else ""))
    if any(row[4] == "not split" for row in rows):
        notes.append("A macro is not split when no Liberty clock pin energy was given for it (a partition's "
                     "power comes from its own run).")
    table(f"Macros of {netlist.module}",
          ["instance", "cell", "mW", "added mW", "clock toggles/s", "clock pin mW", "rest mW", "enable duty %"], rows, notes)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_budget: {error}", file=sys.stderr)
        sys.exit(1)
