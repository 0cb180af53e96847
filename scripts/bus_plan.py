#!/usr/bin/env python3
"""Bus plan, partition budgets and flat timing summary of the routed levels."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import flat_sta

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CORNERS = {"slow": "SS", "fast": "FF"}
BLOCK = "corrector"
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]


class PlanError(Exception):
    pass


# DEF and LEF

def unescape(name):
    return name.replace("\\", "")


def section(text, keyword, path):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        raise PlanError(f"{path}: no {keyword} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


class Def:
    """Placement, pins, connectivity and routed wire of one DEF."""

    def __init__(self, path):
        self.path = str(path)
        if not os.path.exists(path):
            raise PlanError(f"missing DEF {path}")
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not units or not die or not design:
            raise PlanError(f"{path}: no UNITS, DIEAREA or DESIGN line")
        self.design = design.group(1)
        self.units = int(units.group(1))
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        self.width, self.height = (x1 - x0) / self.units, (y1 - y0) / self.units

        self.components = {}
        for statement in section(text, "COMPONENTS", path):
            match = re.match(r"- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if not match:
                if re.match(r"- \S+ \S+\s*(\+ SOURCE \S+\s*)?$", statement):
                    raise PlanError(f"{path}: component not placed: {statement[:80]}")
                raise PlanError(f"{path}: unparsed component: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)

        self.pins = {}
        for statement in section(text, "PINS", path):
            name = re.match(r"- (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if not name or not direction:
                raise PlanError(f"{path}: unparsed pin: {statement[:80]}")
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                continue
            if not placed or not layer:
                raise PlanError(f"{path}: pin {name.group(1)} has no placement or shape")
            rx0, ry0, rx1, ry1 = (int(value) for value in layer.groups()[1:])
            x = (int(placed.group(1)) + (rx0 + rx1) / 2) / self.units
            y = (int(placed.group(2)) + (ry0 + ry1) / 2) / self.units
            self.pins[unescape(name.group(1))] = (direction.group(1), x, y, layer.group(1))

        # Connections of every net; its wiring is measured only when asked for
        self.nets = {}
        self.wiring = {}
        self.net_of = {}
        for statement in section(text, "NETS", path):
            match = re.match(r"- (\S+)\s*(.*)", statement, re.S)
            if not match:
                raise PlanError(f"{path}: unparsed net: {statement[:80]}")
            name = unescape(match.group(1))
            body = match.group(2)
            plus = body.find("+")
            head = body if plus < 0 else body[:plus]
            connections = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = connections
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", body, re.S)
            if routed:
                self.wiring[name] = routed.group(1)
            for connection in connections:
                self.net_of[connection] = name

    def wire(self, net):
        """Routed length per layer of one net, in um."""
        lengths = defaultdict(float)
        text = self.wiring.get(net, "")
        for segment in re.split(r"\bNEW\b", text):
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) < 2:
                        raise PlanError(f"{self.path}: unparsed wire point in net {net}")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None:
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / self.units
                    previous = (x, y)
                    index = close + 1
                    continue
                index += 1
        return lengths


class Lef:
    """Pin directions, clock pins and sizes of the masters."""

    def __init__(self, paths):
        self.directions = {}
        self.clocked = set()
        self.sizes = {}
        for path in paths:
            if not os.path.exists(path):
                raise PlanError(f"missing LEF {path}")
            macro = pin = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1]
                elif macro and pin and words[:2] == ["USE", "CLOCK"]:
                    self.clocked.add(macro)
                elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None


# Connectivity across the top and the partition

class Netlist:
    """Drivers and loads of the top's nets, with the partition's pins."""

    def __init__(self, top, block, lef):
        self.top, self.block, self.lef = top, block, lef
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for net, connections in top.nets.items():
            for connection in connections:
                direction = self.direction(*connection)
                if direction == "OUTPUT":
                    self.drivers[net].append(connection)
                elif direction == "INPUT":
                    self.loads[net].append(connection)

    def master(self, owner):
        if owner not in self.top.components:
            raise PlanError(f"{self.top.path}: net names the unplaced component {owner}")
        return self.top.components[owner][0]

    def direction(self, owner, pin):
        """Direction as seen from the net: a top input port drives it."""
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.top.pins.get(pin, ("",))[0])
        master = self.master(owner)
        if master == self.block.design:
            return self.block.pins.get(pin, ("",))[0]
        return self.lef.directions.get(master, {}).get(pin)

    def combinational(self, owner):
        if owner == "PIN":
            return False
        master = self.master(owner)
        return master in self.lef.directions and master not in self.lef.clocked and master != self.block.design

    def pins_of(self, owner, direction):
        return [pin for pin, way in self.lef.directions[self.master(owner)].items() if way == direction]

    def net(self, element):
        """Net on a load or driver: (register, pin), ('PIN', port) or (partition, pin)."""
        net = self.top.net_of.get(element)
        if net is None:
            raise PlanError(f"{self.top.path}: {element[0]} {element[1]} is on no net")
        return net

    def back(self, targets, sources):
        """Nets on the way from sources to targets through logic, with the
        targets and sources that the way joins. Without sources the way
        ends at the first register, port or partition."""
        memo = {}
        nets = set()
        joined = set()

        def visit(net):
            if net in memo:
                return memo[net]
            memo[net] = False
            found = False
            for owner, pin in self.drivers.get(net, []):
                if sources is None:
                    source = None if self.combinational(owner) else (owner, pin)
                else:
                    source = next((key for key in ((owner, None), (owner, pin)) if key in sources), None)
                if source is not None:
                    joined.add(source)
                    found = True
                elif self.combinational(owner):
                    for inner in self.pins_of(owner, "INPUT"):
                        if (owner, inner) in self.top.net_of and visit(self.top.net_of[(owner, inner)]):
                            found = True
            if found:
                nets.add(net)
            memo[net] = found
            return found

        reached = [target for target in targets if visit(self.net(target))]
        return nets, reached, joined

    def forward(self, sources):
        """Nets from sources through logic up to the next register, port or partition."""
        nets = set()
        pending = [self.net(source) for source in sources]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for owner, pin in self.loads.get(net, []):
                if self.combinational(owner):
                    pending += [self.top.net_of[(owner, out)] for out in self.pins_of(owner, "OUTPUT")
                                if (owner, out) in self.top.net_of]
        return nets

    def block_side(self, pin):
        """Nets inside the partition from a pin through its buffers."""
        block = self.block
        nets = set()
        net = block.net_of.get(("PIN", pin))
        inward = block.pins[pin][0] == "INPUT"
        while net is not None and net not in nets:
            nets.add(net)
            following = None
            for owner, cell_pin in block.nets[net]:
                if owner == "PIN":
                    continue
                master = block.components[owner][0]
                directions = self.lef.directions.get(master, {})
                inputs = [name for name, way in directions.items() if way == "INPUT"]
                outputs = [name for name, way in directions.items() if way == "OUTPUT"]
                if len(inputs) != 1 or len(outputs) != 1 or master in self.lef.clocked:
                    continue
                if inward and cell_pin == inputs[0]:
                    following = block.net_of.get((owner, outputs[0]))
                elif not inward and cell_pin == outputs[0]:
                    following = block.net_of.get((owner, inputs[0]))
            net = following
        return nets

    def place(self, element):
        """Location in um of a register, a port or a partition pin."""
        owner, pin = element
        if owner == "PIN":
            return self.top.pins[pin][1:3]
        master, x, y, orient = self.top.components[owner]
        if master != self.block.design:
            width, height = self.lef.sizes.get(master, (0.0, 0.0))
            return x + width / 2, y + height / 2
        _, px, py, _ = self.block.pins[pin]
        width, height = self.block.width, self.block.height
        flip_x = orient in ("FN", "S", "W", "FE")
        flip_y = orient in ("FS", "S")
        if orient not in ("N", "FN", "S", "FS"):
            raise PlanError(f"{self.top.path}: {owner} is placed {orient}, which the plan can't map")
        return x + (width - px if flip_x else px), y + (height - py if flip_y else py)


class Registers:
    """Spine registers by their RTL names, as synthesis left them."""

    def __init__(self, top, lef):
        self.top = top
        self.by_name = defaultdict(list)
        for name, (master, *_) in top.components.items():
            if master in lef.clocked:
                self.by_name[name.split("$", 1)[0]].append(name)

    def select(self, where, name, indices=None):
        keys = [name] if indices is None else [f"{name}[{index}]" for index in indices]
        cells = []
        for key in keys:
            if key not in self.by_name:
                raise PlanError(f"{where}: register {key} is not in {self.top.path}")
            cells += self.by_name[key]
        return cells

    def under(self, where, prefix):
        cells = sorted(cell for base, names in self.by_name.items() if base.startswith(prefix) for cell in names)
        if not cells:
            raise PlanError(f"{where}: no register under {prefix} in {self.top.path}")
        return cells


# The buses

def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def group(kind, label, elements):
    return {"kind": kind, "label": label, "elements": elements}


def define_buses(top, block, registers, scan_segments=False):
    """Every bus along the spine, as groups of registers, ports and
    partition pins joined by hops. Names follow the RTL. With scan_segments,
    each partition's chains reach it through a segment of spine flops."""
    partitions = sorted((name for name, (master, *_) in top.components.items() if master == block.design),
                        key=lambda name: int(re.sub(r"\D", "", name) or -1))
    if not partitions or len(partitions) % 2:
        raise PlanError(f"{top.path}: {len(partitions)} instances of {block.design}, not pairs")
    rows = len(partitions) // 2

    def block_pins(base):
        found = sorted((name for name in block.pins if name == base or name.startswith(base + "[")), key=index_of)
        if not found:
            raise PlanError(f"{block.path}: no pin {base}")
        return found

    def width(base):
        return len(block_pins(base))

    def pins(instance, *bases):
        return [(instance, name) for base in bases for name in block_pins(base)]

    def ports(*bases):
        found = [("PIN", name) for name in sorted(top.pins, key=lambda name: (name.split("[")[0], index_of(name)))
                 if name.split("[")[0] in bases]
        missing = set(bases) - {name.split("[")[0] for _, name in found}
        if missing:
            raise PlanError(f"{top.path}: no port {' '.join(sorted(missing))}")
        return found

    def regs(where, *selections):
        cells = []
        for selection in selections:
            name, indices = selection if isinstance(selection, tuple) else (selection, None)
            cells += registers.select(where, name, indices)
        return [(cell, None) for cell in cells]

    window, code, valid = width("win_code"), width("cor_code"), width("win_valid")
    hist_addr, coef_addr, coef_data = width("win_hist_addr"), width("coef_addr"), width("coef_data")
    reg_addr, reg_wdata, reg_rdata = width("reg_addr"), width("reg_wdata"), width("reg_rdata")
    phases = len(partitions)

    def span(count, offset=0):
        return range(offset * count, (offset + 1) * count)

    buses = []

    def bus(key, section, name, source, target, hops, width_hops=(0,), mode="func"):
        buses.append({"key": key, "section": section, "name": name, "source": source, "target": target,
                      "hops": hops, "width_hops": list(width_hops), "mode": mode})

    def hop(source, target, all_targets=True, wiring=True, spare=False, checks=("max", "min")):
        return {"source": source, "target": target, "all_targets": all_targets, "wiring": wiring, "spare": spare,
                "checks": list(checks)}

    # Sample path
    where = "station N"
    north = group("registers", "N", regs(where, ("u_north.code_q", range(phases * code)), "u_north.valid_q",
                                         ("u_north.previous_code_q", range((valid - 1) * code)),
                                         "u_north.previous_valid_q", "u_north.hist_we_q",
                                         ("u_north.hist_addr_q", range(hist_addr))))
    north_word = group("registers", "N", regs(where, ("u_north.code_q", range(phases * code)), "u_north.valid_q"))
    south = group("registers", "S", regs("station S", ("u_south.out_code", range(phases * code)), "u_south.out_valid"))
    bus("code_in", "sample", "code input", "``in_code``, ``in_valid`` ports", "N",
        [hop(group("ports", "north ports", ports("in_code", "in_valid")), north_word)])

    taps, returns = [], []
    for row in range(rows):
        station = f"u_row{row}"
        where = f"station T of row {row}"
        taps.append(group("registers", "T", regs(where, (f"{station}.win_code", range(2 * window)),
                                                 (f"{station}.win_valid", range(2 * valid)),
                                                 f"{station}.win_hist_we",
                                                 (f"{station}.win_hist_addr", range(hist_addr)))))
        # Only row 0's return valid drives out_valid, so synthesis removes
        # the other rows' copies and the other partitions' cor_valid pins
        # stay open.
        where = f"station U of row {row}"
        selection = [(f"{station}.ret_code", range(2 * code))] + ([f"{station}.ret_valid"] if row == 0 else [])
        returns.append(group("registers", "U", regs(where, *selection)))
        bus(f"window_row{row}", "sample", f"window bus to row {row}", "N", f"T of row {row}",
            [hop(north, taps[row])])

    for phase, instance in enumerate(partitions):
        row, side = divmod(phase, 2)
        station = f"u_row{row}"
        where = f"station T of {instance}"
        tap = group("registers", "T", regs(where, (f"{station}.win_code", span(window, side)),
                                           (f"{station}.win_valid", span(valid, side)),
                                           f"{station}.win_hist_we", (f"{station}.win_hist_addr", range(hist_addr))))
        bus(f"window_{instance}", "sample", f"window to {instance}", f"T of row {row}", f"``{instance}``",
            [hop(tap, group("pins", instance, pins(instance, "win_code", "win_valid", "win_hist_we", "win_hist_addr")))])

    for phase, instance in enumerate(partitions):
        row, side = divmod(phase, 2)
        station = f"u_row{row}"
        where = f"station U of {instance}"
        selection = [(f"{station}.ret_code", span(code, side))] + ([f"{station}.ret_valid"] if phase == 0 else [])
        outputs = ("cor_code", "cor_valid") if phase == 0 else ("cor_code",)
        bus(f"corrected_{instance}", "sample", f"corrected code of {instance}", f"``{instance}``", f"U of row {row}",
            [hop(group("pins", instance, pins(instance, *outputs)), group("registers", "U", regs(where, *selection)))])

    for row in range(rows):
        where = f"station S of row {row}"
        selection = [("u_south.out_code", range(2 * code * row, 2 * code * (row + 1)))] + (["u_south.out_valid"] if row == 0 else [])
        bus(f"return_row{row}", "sample", f"return of row {row}", f"U of row {row}", "S",
            [hop(returns[row], group("registers", "S", regs(where, *selection)))])

    bus("code_out", "sample", "corrected output", "S", "``out_code``, ``out_valid`` ports",
        [hop(south, group("ports", "south ports", ports("out_code", "out_valid")))])

    # Side paths of each partition, through its row station
    for phase, instance in enumerate(partitions):
        row, side = divmod(phase, 2)
        station = f"u_row{row}"
        where = f"coefficient bus of {instance}"
        slot = group("registers", "slot", regs(where, ("u_slot.coef_we", [phase]), ("u_slot.coef_swap", [phase]),
                                               ("u_slot.coef_addr", range(coef_addr)), ("u_slot.coef_data", range(coef_data))))
        held = group("registers", "row", regs(where, (f"{station}.coef_we", [side]), (f"{station}.coef_swap", [side]),
                                              (f"{station}.coef_addr", range(coef_addr)),
                                              (f"{station}.coef_data", range(coef_data))))
        bus(f"coef_{instance}", "side", f"coefficients of {instance}", "slot control", f"``{instance}``",
            [hop(slot, held), hop(held, group("pins", instance, pins(instance, "coef_we", "coef_swap", "coef_addr", "coef_data")))])

        where = f"history bus of {instance}"
        request = group("registers", "slot", regs(where, ("u_slot.hist_re", [phase]), ("u_slot.hist_addr", range(hist_addr))))
        held = group("registers", "row", regs(where, (f"{station}.hist_re", [side]), (f"{station}.hist_addr", range(hist_addr))))
        answer = group("registers", "row", regs(where, f"{station}.spine_hist_valid", (f"{station}.spine_hist_code", range(window)),
                                                f"{station}.spine_hist_ok"))
        taken = group("registers", "slot", regs(where, ("u_slot.hist_valid_q", [row]), ("u_slot.hist_ok_q", [row]),
                                                ("u_slot.hist_code_q", span(window, row))))
        bus(f"hist_{instance}", "side", f"history of {instance}", "slot control", f"``{instance}`` and back",
            [hop(request, held), hop(held, group("pins", instance, pins(instance, "hist_re", "hist_addr"))),
             hop(group("pins", instance, pins(instance, "hist_valid", "hist_code", "hist_code_ok")), answer),
             hop(answer, taken)], width_hops=(0, 2))

        where = f"register bus of {instance}"
        request = group("registers", "hub", regs(where, ("u_hub.reg_req", [phase]), "u_hub.reg_we",
                                                 ("u_hub.reg_addr", range(reg_addr)), ("u_hub.reg_wdata", range(reg_wdata))))
        held = group("registers", "row", regs(where, (f"{station}.reg_req", [side]), f"{station}.reg_we",
                                              (f"{station}.reg_addr", range(reg_addr)), (f"{station}.reg_wdata", range(reg_wdata))))
        answer = group("registers", "row", regs(where, f"{station}.spine_reg_ack", f"{station}.spine_reg_err",
                                                (f"{station}.spine_reg_rdata", range(reg_rdata))))
        taken = group("registers", "hub", regs(where, ("u_hub.row_ack_q", [row]), ("u_hub.row_err_q", [row]),
                                               ("u_hub.row_rdata_q", span(reg_rdata, row))))
        bus(f"reg_{instance}", "side", f"register bus of {instance}", "register hub", f"``{instance}`` and back",
            [hop(request, held), hop(held, group("pins", instance, pins(instance, "reg_req", "reg_we", "reg_addr", "reg_wdata"))),
             hop(group("pins", instance, pins(instance, "reg_ack", "reg_err", "reg_rdata")), answer),
             hop(answer, taken)], width_hops=(0, 2))

    for row in range(rows):
        station = f"u_row{row}"
        pair = partitions[2 * row:2 * row + 2]
        reset = group("registers", "row", regs(f"reset of row {row}", f"{station}.part_rst_n"))
        bus(f"reset_row{row}", "side", f"partition reset of row {row}", f"row {row} station",
            " and ".join(f"``{name}``" for name in pair),
            [hop(reset, group("pins", name, pins(name, "rst_n"))) for name in pair], width_hops=(0,))

    # Loopback, AHB and the crossing
    where = "loopback port"
    loopback = ports("lb_error", "lb_tag", "lb_phase", "lb_valid")
    sizes = {base: sum(1 for _, name in loopback if name.split("[")[0] == base) for base in ("lb_error", "lb_tag", "lb_phase")}
    taken = group("registers", "S", regs(where, ("u_south.lb_error_q", range(sizes["lb_error"])),
                                         ("u_south.lb_tag_q", range(sizes["lb_tag"])),
                                         ("u_south.lb_phase_q", range(sizes["lb_phase"])), "u_south.lb_valid_q"))
    aligned = group("registers", "align", regs(where, "u_align.arrival_valid", ("u_align.arrival_error", range(sizes["lb_error"])),
                                               ("u_align.arrival_tag", range(sizes["lb_tag"])),
                                               ("u_align.arrival_raw_tag", range(sizes["lb_tag"])),
                                               ("u_align.arrival_phase", range(sizes["lb_phase"]))))
    bus("loopback", "control", "loopback input", "``lb_*`` ports", "loopback alignment",
        [hop(group("ports", "south ports", loopback), taken), hop(taken, aligned)])

    slave = group("registers", "AHB", [(cell, None) for cell in registers.under("AHB slave", "u_ahb.")])
    bus("ahb", "control", "AHB-Lite slave", "AHB ports", "the slave and back",
        [hop(group("ports", "north ports", ports("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
                                                 "hmastlock", "hwdata", "hready")), slave, all_targets=False),
         hop(slave, group("ports", "north ports", ports("hrdata", "hreadyout", "hresp")))], width_hops=(0, 1))
    crossing = group("registers", "crossing", [(cell, None) for cell in registers.under("crossing", "u_cross.")])
    # The constraints cut hold between the two asynchronous clocks and keep
    # only a bound on the longest path, so the crossing has no hold check.
    bus("cross_in", "control", "crossing, hclk to clk", "AHB slave", "crossing",
        [hop(group("registers", "AHB", [(cell, None) for cell in registers.under("crossing", "u_ahb.cross_")]),
             crossing, all_targets=False, checks=("max",))])
    bus("cross_out", "control", "crossing, clk to hclk", "crossing", "AHB slave",
        [hop(group("registers", "crossing", [(cell, None) for cell in registers.under("crossing", "u_cross.cross_")]),
             slave, all_targets=False, checks=("max",))])

    # Scan chains, timed in shift mode
    chains_in, chains_out = ports("scan_in"), ports("scan_out")
    spine_flops = [(cell, None) for cell in sorted(cell for names in registers.by_name.values() for cell in names)]
    for instance in partitions:
        if scan_segments:
            entry, source = group("registers", "chain", spine_flops), "spine scan flops"
        else:
            entry, source = group("ports", "north ports", chains_in), "``scan_in`` ports"
        bus(f"scan_{instance}", "test", f"scan chains of {instance}", source, "``scan_out`` ports",
            [hop(entry, group("pins", instance, pins(instance, "scan_in"))),
             hop(group("pins", instance, pins(instance, "scan_out")), group("ports", "north ports", chains_out),
                 all_targets=False)], mode="shift")
    bus("scan_spine", "test", "spine scan chains", "``scan_in`` ports", "``scan_out`` ports",
        [hop(group("ports", "north ports", chains_in), None, spare=True),
         hop(None, group("ports", "north ports", chains_out), spare=True),
         hop(None, group("registers", "chain", spine_flops), wiring=False)],
        width_hops=(0,), mode="shift")
    return partitions, buses


# Layout step: stations, wiring and the hops to time

def centroid(places):
    places = list(places)
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


def resolve(netlist, buses):
    lef = netlist.lef
    chain_ports = set()
    block_nets = {}
    plan = []
    for bus in buses:
        data_pin = "SI" if bus["mode"] == "shift" else "D"
        hops, top_nets, block_pins, points = [], set(), set(), []
        used = {}
        order = []
        for index, hop in enumerate(bus["hops"]):
            where = f"{bus['name']}, hop {index + 1}"
            source, target = hop["source"], hop["target"]
            sources = set(source["elements"]) if source else None
            targets = []
            if target:
                for owner, pin in target["elements"]:
                    if target["kind"] == "registers":
                        if data_pin in lef.directions.get(netlist.master(owner), {}):
                            targets.append((owner, data_pin))
                        elif hop["wiring"]:
                            raise PlanError(f"{where}: register {owner} has no pin {data_pin}")
                    else:
                        targets.append((owner, pin))
            if hop["spare"]:
                sources = sources and {element for element in sources if element not in chain_ports}
                targets = [element for element in targets if element not in chain_ports]
                if (source and not sources) or (target and not targets):
                    raise PlanError(f"{where}: every port is taken by the partitions' chains")

            if not hop["wiring"]:
                nets, reached, joined = set(), targets, set()
            elif source and target:
                nets, reached, joined = netlist.back(targets, sources)
                if hop["all_targets"] and len(reached) < len(targets):
                    missing = [element for element in targets if element not in reached]
                    raise PlanError(f"{where}: {len(missing)} of {len(targets)} inputs of {target['label']} are "
                                    f"not driven from {source['label']}, such as {' '.join(missing[0])}")
            elif source:
                nets, reached, joined = netlist.forward(sources), [], sources
            else:
                nets, reached, joined = netlist.back(targets, None)
            if target and not reached:
                raise PlanError(f"{where}: nothing reaches {target['label']}")
            if source and not joined:
                raise PlanError(f"{where}: nothing leaves {source['label']}")
            joined = sorted(joined, key=lambda element: (element[0], index_of(element[1] or ""), element[1] or ""))

            if bus["section"] == "test" and not hop["spare"] and hop["wiring"]:
                chain_ports |= {element for element in joined + reached if element[0] == "PIN"}
            top_nets |= nets
            for chosen, elements in ((source, joined), (target, reached)):
                if not chosen:
                    continue
                if chosen["kind"] == "pins":
                    block_pins |= set(elements)
                if chosen["kind"] == "registers" and chosen["label"] != "chain":
                    if id(chosen) not in used:
                        order.append(chosen)
                        used[id(chosen)] = set()
                    used[id(chosen)] |= {element[0] for element in elements}
            if source and index == 0 and hop["wiring"]:
                points.append(centroid(netlist.place((owner, pin)) for owner, pin in joined))
            if target and hop["wiring"]:
                points.append(centroid(netlist.place(element) for element in reached))
            hops.append({"source": source and source["kind"], "target": target and target["kind"], "checks": hop["checks"],
                         "joined": [list(element) for element in joined], "reached": [list(element) for element in reached]})

        wire = defaultdict(float)
        for net in sorted(top_nets):
            for layer, length in netlist.top.wire(net).items():
                wire[layer] += length
        for instance, pin in sorted(block_pins):
            if pin not in block_nets:
                block_nets[pin] = netlist.block_side(pin)
            for net in sorted(block_nets[pin]):
                for layer, length in netlist.block.wire(net).items():
                    wire[layer] += length
        if bus["hops"][0]["wiring"] and not top_nets:
            raise PlanError(f"{bus['name']}: no routed net in {netlist.top.path}")

        stations = []
        for chosen in order:
            cells = sorted(used[id(chosen)])
            x, y = centroid(netlist.place((cell, None)) for cell in cells)
            stations.append({"label": chosen["label"], "instance": " ".join(sorted({cell.split(".")[0] for cell in cells})),
                             "x": round(x, 1), "y": round(y, 1), "registers": len(cells)})
        length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
        if not all(hop["wiring"] for hop in bus["hops"]):
            length = None
        plan.append({key: bus[key] for key in ("key", "section", "name", "source", "target", "mode")} | {
            "bits": sum(len(hops[index]["joined"]) for index in bus["width_hops"]),
            "hops": hops, "stations": stations, "span": None if length is None else round(length, 1),
            "wire": {layer: round(length, 2) for layer, length in sorted(wire.items())},
            "points": [[round(x, 1), round(y, 1)] for x, y in points]})
    return plan


def timing_spec(plan, mode, endpoints):
    """Hops of one mode as the Tcl list that bus_timing.tcl reads."""
    def words(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    lines = ["set hops {"]
    for bus in plan:
        if bus["mode"] != mode:
            continue
        for index, hop in enumerate(bus["hops"]):
            query = {"from": "", "through": "", "to": ""}
            block = ""
            for kind, elements, side in ((hop["source"], hop["joined"], "from"), (hop["target"], hop["reached"], "to")):
                if kind == "registers" and side == "from":
                    query["from"] = "cells " + words(owner for owner, _ in elements)
                elif kind == "registers":
                    query["to"] = "pins " + words(f"{owner}/{pin}" for owner, pin in elements)
                elif kind == "ports":
                    query[side] = "ports " + words(pin for _, pin in elements)
                elif kind == "pins":
                    query["through"] = "pins " + words(f"{owner}/{pin}" for owner, pin in elements)
                    block = elements[0][0]
            lines.append(f"  {{{bus['key']}:{index} {{{query['from']}}} {{{query['through']}}} {{{query['to']}}} {{{block}}} "
                         f"{{{' '.join(hop['checks'])}}}}}")
    lines.append("}")
    lines.append("set endpoints " + words(item for pair in endpoints for item in pair))
    return "\n".join(lines) + "\n"


def layout(args):
    lef = Lef(args.lef)
    top, block = Def(args.top_def), Def(args.block_def)
    if block.design != BLOCK:
        raise PlanError(f"{args.block_def} holds {block.design}, not {BLOCK}")
    netlist = Netlist(top, block, lef)
    partitions, buses = define_buses(top, block, Registers(top, lef), args.scan_segments)
    plan = resolve(netlist, buses)
    layout_file = {"top_def": args.top_def, "block_def": args.block_def, "top_sha": digest(args.top_def),
                   "block_sha": digest(args.block_def), "die": [top.width, top.height],
                   "block_size": [block.width, block.height], "partitions": partitions,
                   "scan_segments": args.scan_segments, "buses": plan}
    # An unchanged plan keeps its file, so that make does not time it again
    os.makedirs(args.out, exist_ok=True)
    path = Path(args.out) / "buses.json"
    text = json.dumps(layout_file, indent=1)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    print(f"bus plan: {len(plan)} buses, {sum(len(bus['hops']) for bus in plan)} hops, "
          f"{sum(len(bus['stations']) for bus in plan)} stations placed")
    return 0


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


# Timing step: one session of the timing tool per mode and corner

RECORDS = {
    "BUS": re.compile(r"BUS (\S+) (max|min) (-?[\d.]+) (\S+) (\S+)$"),
    "CROSS": re.compile(r"CROSS (\S+) (max|min) (-?[\d.]+) (\S+)$"),
    "CLOCK": re.compile(r"CLOCK (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\d+)$"),
    "ENDPOINT": re.compile(r"ENDPOINT (\S+) (max|min) (-?[\d.]+|none|untimed)$"),
    "MEAN": re.compile(r"MEAN (-?[\d.]+) (-?[\d.]+)$"),
    "NOPATH": re.compile(r"NOPATH (\S+) (max|min)$"),
    "END": re.compile(r"END (\d+)$"),
}


def read_records(log):
    """The session's lines, strictly: a record that does not parse fails."""
    if not os.path.exists(log):
        raise PlanError(f"missing timing log {log}")
    found = {"BUS": {}, "CROSS": {}, "CLOCK": {}, "ENDPOINT": {}, "MEAN": None, "NOPATH": [], "END": None}
    with open(log) as text:
        for line in text:
            line = line.rstrip("\n")
            word = line.split(" ", 1)[0]
            if word not in RECORDS:
                continue
            match = RECORDS[word].match(line)
            if not match:
                raise PlanError(f"{log}: unparsed line: {line}")
            values = match.groups()
            if word == "BUS":
                found["BUS"][values[:2]] = {"slack": float(values[2]), "start": values[3], "end": values[4]}
            elif word == "CROSS":
                found["CROSS"][values[:2]] = {"arrival": float(values[2]), "driver": values[3]}
            elif word == "CLOCK":
                found["CLOCK"][values[0]] = {"pin_late": float(values[1]), "pin_early": float(values[2]),
                                             "mean": float(values[3]), "registers": int(values[4])}
            elif word == "ENDPOINT":
                found["ENDPOINT"][values[:2]] = values[2] if values[2] in ("none", "untimed") else float(values[2])
            elif word == "MEAN":
                found["MEAN"] = {"all": float(values[0]), "spine": float(values[1])}
            elif word == "NOPATH":
                found["NOPATH"].append(values)
            else:
                found["END"] = int(values[0])
    if found["NOPATH"]:
        raise PlanError(f"{log}: no path through " + ", ".join(f"{key} ({check})" for key, check in found["NOPATH"]))
    if found["END"] is None or found["MEAN"] is None:
        raise PlanError(f"{log}: the session did not finish (no END or MEAN line)")
    return found


def signoff_endpoints(report):
    """{(mode, corner): [(check kind, path text, endpoint, max|min, slack ns)]} from report.json."""
    if not report or not os.path.exists(report):
        return {}
    with open(report) as data:
        items = json.load(data).get("checks", {}).get("slack", {}).get("items", [])
    found = defaultdict(list)
    sides = {"setup": "max", "output_setup": "max", "recovery": "max",
             "hold": "min", "output_hold": "min", "removal": "min"}
    tags = {tag: corner for corner, tag in CORNERS.items()}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in sides or parts[2] not in tags:
            continue
        match = re.match(r"(-?[\d.e+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$", item["text"])
        if not match:
            raise PlanError(f"{report}: unparsed item {item['name']}: {item['text']}")
        found[(parts[1], tags[parts[2]])].append(
            (parts[0], f"{match.group(2)} to {match.group(3)}", match.group(3), sides[parts[0]], float(match.group(1))))
    return found


def session_spec(plan, mode, corner, endpoints):
    pairs = sorted({(endpoint, check) for _, _, endpoint, check, _ in endpoints.get((mode, corner), [])})
    return timing_spec(plan["buses"], mode, pairs)


def timing(args):
    sys.path.insert(0, str(SCRIPTS))
    import flat_sta

    with open(args.layout) as data:
        plan = json.load(data)
    endpoints = signoff_endpoints(args.signoff_report)
    spefs = [flat_sta.corner_file(spef, tag) for spef in (args.top_spef, args.block_spef) for tag in CORNERS.values()]
    for path in (args.top_netlist, args.block_netlist, *spefs, *args.macro_lib):
        if not os.path.exists(path):
            raise PlanError(f"missing input {path}")
    args.block = BLOCK
    args.clock = "clk"
    os.makedirs(args.out, exist_ok=True)

    failed = []
    for entry in args.mode:
        mode, sdc = entry.split("=", 1)
        for corner, tag in CORNERS.items():
            if args.corner and corner not in args.corner:
                continue
            stem = os.path.join(args.out, f"bus_timing.{mode}.{corner}")
            spec = session_spec(plan, mode, corner, endpoints)
            inputs = {"top_netlist": digest(args.top_netlist), "block_netlist": digest(args.block_netlist),
                      "top_spef": digest(flat_sta.corner_file(args.top_spef, tag)),
                      "block_spef": digest(flat_sta.corner_file(args.block_spef, tag)), "sdc": digest(sdc),
                      "spec": hashlib.sha256(spec.encode()).hexdigest(),
                      "scripts": [digest(SCRIPTS / name) for name in ("bus_timing.tcl", "flat_load.tcl", "flat_liberty.tcl")]}

            # A session whose inputs are all unchanged is not run again
            if os.path.exists(stem + ".json"):
                with open(stem + ".json") as data:
                    if json.load(data).get("inputs") == inputs:
                        print(f"bus timing: {mode} {corner} inputs unchanged")
                        continue
            with open(stem + ".spec.tcl", "w") as out:
                out.write(spec)
            environment = flat_sta.session_environment(args, tag, sdc)
            environment["BUS_SPEC"] = os.path.abspath(stem + ".spec.tcl")
            print(f"bus timing: {mode} {corner}", flush=True)
            with open(stem + ".log", "w") as log:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                         str(SCRIPTS / "bus_timing.tcl")], env=environment,
                                        stdout=log, stderr=subprocess.STDOUT).returncode
            if status != 0:
                failed.append(f"{mode} {corner} (exit {status}, see {stem}.log)")
                continue
            records = read_records(stem + ".log")
            expected = {(f"{bus['key']}:{index}", check) for bus in plan["buses"] if bus["mode"] == mode
                        for index, hop in enumerate(bus["hops"]) for check in hop["checks"]}
            missing = expected - set(records["BUS"])
            if missing:
                raise PlanError(f"{stem}.log: no result for {', '.join(sorted(' '.join(item) for item in missing)[:5])}")
            with open(stem + ".json", "w") as out:
                json.dump({"inputs": inputs,
                           "bus": {" ".join(key): value for key, value in records["BUS"].items()},
                           "cross": {" ".join(key): value for key, value in records["CROSS"].items()},
                           "clock": records["CLOCK"], "mean": records["MEAN"],
                           "endpoint": {" ".join(key): value for key, value in records["ENDPOINT"].items()}},
                          out, indent=1)
    if failed:
        raise PlanError("timing sessions failed: " + "; ".join(failed))
    return 0


# Inputs of the documents: the partition's SDC, the flat timing logs and the sign-off report

def read_sdc(path):
    """Period, uncertainty, drivers, loads and the port delays that the SDC sets."""
    if not os.path.exists(path):
        raise PlanError(f"missing SDC {path}")
    values, groups, delays = {}, {}, []
    found = {}

    def value(word):
        word = word.strip()
        if word.startswith("$"):
            if word[1:] not in values:
                raise PlanError(f"{path}: {word} is not set before use")
            return values[word[1:]]
        return float(word)

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = re.match(r"set (\w+) ([-\d.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set (\w+) \[expr \{(.*)\}\]$", line)
        if match:
            expression = re.sub(r"\$(\w+)", lambda name: repr(value(name.group(0))), match.group(2))
            if not re.fullmatch(r"[\d.\s*/+()-]+", expression):
                raise PlanError(f"{where}: unparsed expression {match.group(2)}")
            values[match.group(1)] = eval(expression)
            continue
        match = re.match(r"set (\w+) \[get_ports \{?([^}\]]*)\}?\]$", line)
        if match:
            groups[match.group(1)] = match.group(2).split()
            continue
        match = re.match(r"create_clock -name (\S+) -period (\S+) ", line)
        if match:
            found["clock"], found["period"] = match.group(1), value(match.group(2))
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) ", line)
        if match:
            found[match.group(1)] = value(match.group(2))
            continue
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$", line)
        if match:
            found["driver"] = f"{match.group(1)}/{match.group(2)}"
            continue
        match = re.match(r"set_load (\S+) \[all_outputs\]$", line)
        if match:
            found["load"] = value(match.group(1))
            continue
        match = re.match(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (?:\$(\w+)|\[get_ports \{?([^}\]]*)\}?\])$", line)
        if match:
            direction, reference, side, amount, variable, patterns = match.groups()
            if variable and variable not in groups:
                raise PlanError(f"{where}: ${variable} is no port list")
            delays.append({"direction": direction, "side": side, "delay": value(amount), "reference": reference,
                           "group": variable or patterns.split()[0].rstrip("*"),
                           "ports": groups[variable] if variable else patterns.split()})
            continue
        if line.startswith(("set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "create_clock",
                            "set_clock_uncertainty")):
            raise PlanError(f"{where}: unparsed line: {line}")
    for key in ("period", "setup", "hold", "driver", "load"):
        if key not in found:
            raise PlanError(f"{path}: no {key} found")
    if not delays:
        raise PlanError(f"{path}: no port delay found")
    found["delays"] = delays
    return found


def sdc_budget(sdc, direction, pin):
    """(max, min) delay of one port as the SDC sets it."""
    base = pin.split("[")[0]
    chosen = {}
    for delay in sdc["delays"]:
        if delay["direction"] == direction and any(re.fullmatch(pattern.replace("*", ".*"), base) or
                                                   re.fullmatch(pattern.replace("*", ".*"), pin)
                                                   for pattern in delay["ports"]):
            chosen[delay["side"]] = delay["delay"]
    if set(chosen) != {"max", "min"}:
        raise PlanError(f"the partition's SDC sets no {direction} delay on {pin}")
    return chosen["max"], chosen["min"]


def read_flat_log(path):
    """WNS and TNS, and every path that the flat timing log reports."""
    if not os.path.exists(path):
        raise PlanError(f"missing flat timing log {path}")
    figures, paths, current, unclocked = {}, [], None, []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"UNCLOCKED (\S+)$", line)
        if match:
            unclocked.append(match.group(1))
            continue
        match = re.match(r"FLAT (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+)$", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"FLAT unclocked (\d+)$", line)
        if match:
            figures["unclocked"] = int(match.group(1))
            continue
        if line.startswith("FLAT "):
            raise PlanError(f"{path}: unparsed line: {line}")
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            if current is not None:
                raise PlanError(f"{path}: path to {current.get('end')} has no slack line")
            current = {"start": match.group(1)}
            continue
        if current is None:
            continue
        for key, pattern in (("end", r"Endpoint: (\S+)"), ("group", r"Path Group: (.+)$"),
                             ("type", r"Path Type: (max|min)$"), ("arrival", r"\s*(-?[\d.]+)\s+data arrival time$")):
            match = re.match(pattern, line)
            if match and key not in current:
                current[key] = match.group(1).strip()
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", line)
        if match:
            missing = {"end", "group", "type"} - set(current)
            if missing:
                raise PlanError(f"{path}: path from {current['start']} lacks {', '.join(sorted(missing))}")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise PlanError(f"{path}: the last path has no slack line")
    if set(figures) != {"setup", "hold", "unclocked"}:
        raise PlanError(f"{path}: no FLAT setup, hold and unclocked lines; the session did not finish")
    if len(unclocked) != figures["unclocked"]:
        raise PlanError(f"{path}: lists {len(unclocked)} unclocked registers of {figures['unclocked']}")
    figures["unclocked_names"] = unclocked
    return figures, paths


# Documents

def run_name():
    """Commit of the checkout, and whether its tree differs from it."""
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise PlanError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    commit = git("rev-parse", "--short", "HEAD")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    return commit + (" with uncommitted changes" if dirty else "")


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for column, cell in enumerate(row):
            text = str(cell).split("\n")
            lines.append(("   * - " if column == 0 else "     - ") + text[0])
            lines += ["       " + more for more in text[1:]]
    return lines + [""]


def ps(value):
    if value == "untimed":
        return "no clock"
    return "n/a" if value is None or value == "none" else f"{value:.1f}"


def layers_text(wire):
    total = sum(wire.values())
    if total <= 0:
        raise PlanError("a bus has no routed wire")
    shares = sorted(((length / total, layer) for layer, length in wire.items()), reverse=True)
    return ", ".join(f"{layer} {share:.0%}" for share, layer in shares if share >= 0.05)


class Results:
    """Layout, timing and flat records of one run, checked against each other."""

    def __init__(self, args):
        with open(args.layout) as data:
            self.layout = json.load(data)
        for key in ("top_def", "block_def"):
            path = getattr(args, key)
            if digest(path) != self.layout[key.replace("def", "sha")]:
                raise PlanError(f"{args.layout} was made from another {path}; run the layout step again")
        self.timing = {}
        netlists = {"top_netlist": args.top_netlist, "block_netlist": args.block_netlist}
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = os.path.join(args.timing, f"bus_timing.{mode}.{corner}.json")
                if not os.path.exists(path):
                    raise PlanError(f"missing bus timing {path}")
                with open(path) as data:
                    records = json.load(data)
                for key, netlist in netlists.items():
                    if records["inputs"][key] != digest(netlist):
                        raise PlanError(f"{path} was timed on another {netlist}; run the timing step again")
                spec = session_spec(self.layout, mode, corner, signoff_endpoints(args.signoff_report))
                if records["inputs"]["spec"] != hashlib.sha256(spec.encode()).hexdigest():
                    raise PlanError(f"{path} timed other hops or sign-off endpoints; run the timing step again")
                self.timing[(mode, corner)] = records
        self.flat = {}
        spefs = [spef.replace("{corner}", tag) for spef in (args.top_spef, args.block_spef) for tag in CORNERS.values()]
        newest = max(os.path.getmtime(path) for path in (args.top_netlist, args.block_netlist, *spefs))
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = os.path.join(args.flat, f"flat_timing.{mode}.{corner}.log")
                if os.path.exists(path) and os.path.getmtime(path) < newest:
                    raise PlanError(f"{path} is older than the routed netlists; run the flat timing again")
                self.flat[(mode, corner)] = read_flat_log(path)
        self.run = run_name()
        try:
            self.allowed = flat_sta.read_allowed(args.unclocked_allowed)
        except (OSError, ValueError) as error:
            raise PlanError(str(error))
        self.signoff = None
        self.signoff_path = args.signoff_report
        if args.signoff_report and os.path.exists(args.signoff_report):
            with open(args.signoff_report) as data:
                self.signoff = json.load(data)

    def hop(self, bus, index, check, corner):
        records = self.timing[(bus["mode"], corner)]
        key = f"{bus['key']}:{index} {check}"
        if key not in records["bus"]:
            raise PlanError(f"no {check} path of {bus['name']} hop {index + 1} at the {corner} corner")
        return records["bus"][key]

    def worst(self, bus, check, corner):
        found = [self.hop(bus, index, check, corner) | {"hop": index}
                 for index, hop in enumerate(bus["hops"]) if check in hop["checks"]]
        return min(found, key=lambda item: item["slack"]) if found else None

    def bus(self, key):
        for bus in self.layout["buses"]:
            if bus["key"] == key:
                return bus
        raise PlanError(f"no bus {key} in the layout step's output")


STATION_NAMES = {"N": "N", "T": "T", "U": "U", "S": "S", "slot": "slot control", "row": "row station",
                 "hub": "register hub", "align": "alignment", "AHB": "AHB slave", "crossing": "crossing"}


def bus_rows(results, buses):
    rows = []
    for bus in buses:
        stations = "\n".join(f"| {STATION_NAMES[station['label']]}, ``{station['instance']}`` "
                             f"({station['x']:.1f}, {station['y']:.1f})" for station in bus["stations"]) or "none"
        slacks = []
        for corner in CORNERS:
            for check in ("max", "min"):
                worst = results.worst(bus, check, corner)
                slacks.append("cut" if worst is None else ps(worst["slack"]))
        wire = sum(bus["wire"].values()) / bus["bits"]
        rows.append([bus["name"], bus["bits"], f"{bus['source']} to {bus['target']}", stations, layers_text(bus["wire"]),
                     "n/a" if bus["span"] is None else f"{bus['span']:.0f}", f"{wire:.0f}", *slacks])
    return rows


BUS_HEADERS = ["bus", "bits", "from, to", "stations (x, y um)", "layers", "span (um)", "wire per bit (um)",
               "setup SS", "hold SS", "setup FF", "hold FF"]
BUS_WIDTHS = [14, 5, 14, 22, 14, 6, 6, 6, 6, 6, 6]


def write_bus_plan(results, path, command):
    layout = results.layout
    buses = layout["buses"]
    sections = defaultdict(list)
    for bus in buses:
        sections[bus["section"]].append(bus)
    partitions = layout["partitions"]
    width, height = layout["die"]
    block_width, block_height = layout["block_size"]

    lines = ["Bus plan", "========", "",
             f"The spine carries every signal between the block's ports and the {NUMBERS[len(partitions)]} "
             "``corrector`` partitions. Every bus is registered where it leaves a unit and where it arrives, and "
             "the row stations register it once more beside each partition pair, so each hop between two "
             "registers has one clock. The tables below give, for every bus, its stations, the layers that the "
             "router used, its length and its worst flat slack.", "",
             f"This page is generated by ``{command}`` (``scripts/bus_plan.py`` and ``scripts/bus_timing.tcl``) "
             f"from the routed layouts of commit {results.run} (top DEF {layout['top_sha'][:12]}, partition DEF "
             f"{layout['block_sha'][:12]}) and from flat timing of both levels with extracted parasitics. Edit the "
             "script, not this page.", "",
             "Reading the tables", "------------------", "",
             f"Positions are in um from the lower left corner of the {width:.1f} x {height:.1f} um die, where "
             f"every partition takes {block_width:.1f} x {block_height:.1f} um and ``{partitions[0]}`` sits at the "
             "north west. A station is the group of registers that a bus passes through in one spine unit, placed "
             "at their centroid. The layers are the shares of the bus's routed wire, on the top and inside the "
             "partition from the pin to its first logic cell, and shares under 5% are left out. The span is the "
             "Manhattan distance from the source through every station to the destination, out and back for a "
             "request and its answer. The wire per bit is the bus's routed wire over its bits, and it counts a "
             "register output that also feeds a scan input with its whole net.", "",
             "The slacks are the worst flat setup and hold slack in ps of any path through the bus, at the SS and "
             "FF corners, in functional mode. The scan chains are timed in shift mode at 100 MHz.", ""]

    lines += ["Sample path", "-----------", "",
              "Each word is registered at N, picked apart at the row tap T, corrected in eight stages inside its "
              "partition, registered again at the row return U and sent out from S. The window bus from N carries "
              "the eight codes, the previous word's codes 5 to 7, both valid bits and the history strobe, and each "
              "row tap takes only the codes of its own windows.", ""]
    lines += table(BUS_HEADERS, bus_rows(results, sections["sample"]), BUS_WIDTHS)

    # Near and far pairs
    rows, totals = [], {}
    worst = None
    for phase, instance in enumerate(partitions):
        row = phase // 2
        parts = [results.bus(f"window_row{row}"), results.bus(f"window_{instance}"),
                 results.bus(f"corrected_{instance}"), results.bus(f"return_row{row}")]
        spans = [part["span"] for part in parts]
        totals[instance] = (spans[0] + spans[1], spans[2] + spans[3])
        slack = min((results.worst(part, "max", "slow") | {"bus": part["name"]} for part in parts),
                    key=lambda item: item["slack"])
        if worst is None or slack["slack"] < worst["slack"]:
            worst = slack
        rows.append([f"``{instance}``", row, *(f"{span:.0f}" for span in spans), f"{sum(spans):.0f}", ps(slack["slack"])])
    near, far = partitions[:2], partitions[-2:]
    average = lambda names, side: sum(totals[name][side] for name in names) / len(names)
    if worst["slack"] >= 0:
        closing = (f"The least setup slack on these hops is {worst['slack']:.1f} ps at SS, on the {worst['bus']} "
                   f"(``{worst['start']}`` to ``{worst['end']}``), so every hop closes in one clock and the "
                   "thirteenth clock that the specification allows stays in reserve.")
    else:
        closing = (f"The {worst['bus']} misses setup by {-worst['slack']:.1f} ps at SS (``{worst['start']}`` to "
                   f"``{worst['end']}``), so that hop does not close in one clock as routed.")
    latency = ""
    figures = (results.signoff or {}).get("figures", {})
    if "bench_min_latency_cycles" in figures and "bench_max_latency_cycles" in figures:
        low, high = figures["bench_min_latency_cycles"], figures["bench_max_latency_cycles"]
        counted = f"{low:.0f} clocks on every phase" if low == high else f"{low:.0f} to {high:.0f} clocks over the phases"
        latency = f" The testbench of the last whole sign-off counted {counted} from ``in_code`` to ``out_code``."
    lines += ["Near and far pairs", "------------------", "",
              "Every phase passes N, T, its partition's eight stages, U and S, so the latency is the same on all "
              f"phases. The near pair ({', '.join(f'``{name}``' for name in near)}) needs no extra registers to wait "
              "for the far pair. Its window reaches the partitions after "
              f"{average(near, 0):.0f} um, and its corrected codes then travel {average(near, 1):.0f} um down the "
              f"spine to S. The far pair ({', '.join(f'``{name}``' for name in far)}) does the opposite, "
              f"{average(far, 0):.0f} um out and {average(far, 1):.0f} um back, so every sample crosses the spine "
              "once and meets the same stations on the way. " + closing + latency, ""]
    lines += table(["partition", "row", "N to T", "T to pins", "pins to U", "U to S", "total (um)", "least setup slack SS"],
                   rows)

    lines += ["Side paths", "----------", "",
              "The engine's coefficient writes, the history reads and the register accesses of each partition pass "
              "one register in its row station on the way out and another on the way back. The slot control and "
              "the register hub keep one request outstanding in the whole spine, so the two partitions of a row "
              "share the row's answer registers. The partitions' synchronous reset is registered in the row station "
              "as well.", ""]
    lines += table(BUS_HEADERS, bus_rows(results, sections["side"]), BUS_WIDTHS)

    lines += ["Loopback, AHB and crossing", "--------------------------", "",
              "The loopback error is registered at S and then in the alignment. The AHB ports are timed against "
              "``hclk`` and end in the slave's own registers. The constraints cut hold between the two "
              "asynchronous clocks and bound only the longest crossing path, so the crossing has no hold check "
              "(marked cut).", ""]
    lines += table(BUS_HEADERS, bus_rows(results, sections["control"]), BUS_WIDTHS)

    if layout.get("scan_segments"):
        entry = ("Each partition's four chains start at their ``scan_in`` ports at the north end, run through a "
                 "segment of spine flops, enter the partition's pins from the segment's last flop and go back "
                 "to ``scan_out``. The spine's chains and the segments are listed together with the wire of "
                 "their port connections and their worst shift path through any spine flop.")
    else:
        entry = ("Each partition's four chains run from their ``scan_in`` ports at the north end straight to the "
                 "partition's pins and back to ``scan_out``, with no spine register on the way. The spine's own "
                 "chains are listed with the wire of their port connections and their worst shift path through "
                 "any spine flop.")
    lines += ["Scan chains", "-----------", "", entry, ""]
    lines += table(BUS_HEADERS, bus_rows(results, sections["test"]), BUS_WIDTHS)

    worst_paths = []
    for bus in buses:
        for corner in CORNERS:
            for check in ("max", "min"):
                found = results.worst(bus, check, corner)
                if found is not None:
                    worst_paths.append((found["slack"], check, corner, bus["name"], found))
    lines += ["Least margin", "------------", "",
              "The buses with the least setup and hold slack, with their worst paths:", ""]
    for check, name in (("max", "setup"), ("min", "hold")):
        shared = {}
        for slack, kind, corner, bus_name, found in sorted(worst_paths, key=lambda item: item[0]):
            if kind == check:
                shared.setdefault((corner, found["start"], found["end"]), [slack, []])[1].append(bus_name)
        rows = [[", ".join(names), CORNERS[corner], ps(slack), f"``{start}``", f"``{end}``"]
                for (corner, start, end), (slack, names) in list(shared.items())[:5]]
        lines += table(["bus", "corner", f"{name} slack", "from", "to"], rows)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


INTERFACES = {("window", "input"): "window", ("corrected", "output"): "corrected code",
              ("coef", "input"): "coefficients", ("hist", "input"): "history read", ("hist", "output"): "history data",
              ("reg", "input"): "register request", ("reg", "output"): "register answer", ("reset", "input"): "reset",
              ("scan", "input"): "scan in", ("scan", "output"): "scan out"}


def interfaces(layout):
    """Every hop across a partition's pins: {label: [(bus, hop index, instance, direction, pins)]}."""
    found = defaultdict(list)
    for bus in layout["buses"]:
        for index, hop in enumerate(bus["hops"]):
            if hop["target"] == "pins":
                direction, elements = "input", hop["reached"]
            elif hop["source"] == "pins":
                direction, elements = "output", hop["joined"]
            else:
                continue
            family = bus["key"].split("_")[0]
            if (family, direction) not in INTERFACES:
                raise PlanError(f"{bus['name']}: no interface name for {family} {direction}")
            found[INTERFACES[(family, direction)]].append(
                (bus, index, elements[0][0], direction, [pin for _, pin in elements]))
    return found


def write_budgets(results, path, command, sdc_files):
    sdcs = {mode: read_sdc(sdc) for mode, sdc in sdc_files.items()}
    func = sdcs["func"]
    period = func["period"]
    outside = next(delay["delay"] for delay in func["delays"] if delay["side"] == "max")
    partitions = results.layout["partitions"]

    lines = ["Partition budgets", "=================", "",
             "Every port of ``corrector`` is registered on both sides of the partition edge, so each path across "
             "it runs from a register in one level to a register in the other within one clock. The partition's "
             "constraints split that clock between the two levels, and they are the budgets that a "
             "re-implementation of the partition must meet.", "",
             f"This page is generated by ``{command}`` (``scripts/bus_plan.py``) from the partition's constraints "
             f"and from flat timing of the routed levels of commit {results.run}. Edit the script, not this page.", "",
             "Budgets", "-------", "",
             f"The partition's clock has a period of {period:.1f} ps in functional mode ({1000 / period:.3f} GHz). The spine "
             f"side of every port gets {outside:.2f} ps, {outside / period:.0%} of the period, as input or output "
             f"delay, and the partition keeps the other {period - outside:.2f} ps for its own half of the path. "
             f"The partition's setup uncertainty ({func['setup']:.0f} ps) and the register's setup time come out "
             "of the partition's share. The minimum delays are zero, so for hold the partition must not rely on "
             "any delay of the spine, nor the spine on any delay of the partition. All delays count from the mean "
             "clock arrival at the partition's registers, as the sign-off measures it, not from the clock pin. "
             f"Every input is driven by a ``{func['driver'].split('/')[0]}`` and every output drives "
             f"{func['load']:.0f} fF.", ""]
    rows = []
    for mode, sdc in sdcs.items():
        seen = set()
        for delay in sdc["delays"]:
            key = (delay["group"], delay["direction"])
            if key in seen:
                continue
            seen.add(key)
            pair = {item["side"]: item["delay"] for item in sdc["delays"] if (item["group"], item["direction"]) == key}
            rows.append([mode, " ".join(f"``{port}``" for port in delay["ports"]), delay["direction"],
                         f"{pair.get('max', 0):.2f}", f"{pair.get('min', 0):.2f}", f"{sdc['period']:.1f}"])
    lines += table(["mode", "ports", "direction", "max delay (ps)", "min delay (ps)", "period (ps)"], rows)

    lines += ["Clock at the pins", "-----------------", "",
              "Flat, at the SS corner with the derates applied, the clock reaches each partition's clock pin and "
              "its registers as below. The mean over the registers (midway between early and late, macros left "
              "out) is the reference from which the shares below count. The flat clock check holds these figures "
              "to the specification's clock budgets.", ""]
    clock = results.timing[("func", "slow")]["clock"]
    rows = []
    for instance in partitions:
        if instance not in clock:
            raise PlanError(f"no clock figures of {instance}")
        figures = clock[instance]
        rows.append([f"``{instance}``", ps(figures["pin_late"]), ps(figures["mean"]),
                     ps(figures["mean"] - figures["pin_late"]), figures["registers"]])
    lines += table(["partition", "clock pin, late (ps)", "registers, mean (ps)", "pin to registers (ps)", "registers"], rows)

    lines += ["Measured against the budgets", "----------------------------", "",
              "For the worst flat path through each interface of each instance, the spine's share is the time "
              "from the reference to where the path crosses the partition edge on an input, or from there to the "
              "capturing register's setup on an output, and the partition's share is the rest of the period. The "
              "net that crosses the edge is charged to the side that drives it. The margins are each budget less "
              "its share, and together they make the flat slack. For hold, the spine's margin on an input is the "
              "earliest arrival at the edge after the reference, and the partition's margin on an output is its "
              "earliest arrival less the hold uncertainty. Setup is taken at SS and hold at FF, in functional mode, "
              "and the scan ports in shift mode.", ""]

    for label, entries in interfaces(results.layout).items():
        direction = entries[0][3]
        mode = entries[0][0]["mode"]
        sdc = sdcs[mode]
        budgets = {sdc_budget(sdc, direction, pin) for entry in entries for pin in entry[4]}
        if len(budgets) != 1:
            raise PlanError(f"the {label} ports have different budgets: {sorted(budgets)}")
        maximum, minimum = budgets.pop()
        rows, drivers = [], set()
        for bus, index, instance, _, pins in sorted(entries, key=lambda entry: partitions.index(entry[2])):
            key = f"{bus['key']}:{index}"
            slow, fast = results.timing[(mode, "slow")], results.timing[(mode, "fast")]
            for records, check in ((slow, "max"), (fast, "min")):
                if f"{key} {check}" not in records["cross"]:
                    raise PlanError(f"no crossing of {instance}'s {label} pins in the {check} path")
            setup, crossing = slow["bus"][f"{key} max"]["slack"], slow["cross"][f"{key} max"]
            hold, early = fast["bus"][f"{key} min"]["slack"], fast["cross"][f"{key} min"]["arrival"]
            mean_slow, mean_fast = slow["clock"][instance]["mean"], fast["clock"][instance]["mean"]
            period = sdc["period"]
            if direction == "input":
                spine = crossing["arrival"] - mean_slow
                block = period - spine - setup
                spine_hold = early - mean_fast - minimum
                block_hold = hold - spine_hold
            else:
                block = crossing["arrival"] - mean_slow + sdc["setup"]
                spine = period - block - setup
                block_hold = early - mean_fast + minimum - sdc["hold"]
                spine_hold = hold - block_hold
            drivers.add(crossing["driver"])
            rows.append([f"``{instance}``", ps(setup), ps(spine), ps(maximum - spine), ps(block),
                         ps(period - maximum - block), ps(hold), ps(spine_hold), ps(block_hold)])
        ports = sorted({pin.split("[")[0] for entry in entries for pin in entry[4]})
        side = "spine" if direction == "input" else "partition"
        bus, index = entries[0][0], entries[0][1]
        hop = bus["hops"][index]
        through = ("These pins connect straight to the top's ports, so the spine's share includes the top's own "
                   f"{'input' if direction == 'input' else 'output'} delay. "
                   if "ports" in (hop["source"], hop["target"]) else "")
        lines += [label[0].upper() + label[1:], "~" * len(label), "",
                  f"Ports {', '.join(f'``{port}``' for port in ports)} ({direction}, {mode} mode). The spine may take "
                  f"{maximum:.2f} ps and the partition {sdc['period'] - maximum:.2f} ps of the {sdc['period']:.1f} ps "
                  f"period. {through}The {side} cells that drive the crossing nets on the worst paths are "
                  f"{', '.join(f'``{driver}``' for driver in sorted(drivers))}.", ""]
        lines += table(["instance", "setup slack", "spine share", "spine margin", "partition share", "partition margin",
                        "hold slack", "spine hold margin", "partition hold margin"], rows)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def write_summary(results, path, command, top_def):
    lines = ["Flat timing of the routed levels", "================================", "",
             "Both routed levels were timed flat on the netlists and extracted parasitics that each level's sign-off "
             "wrote, the partition's standing in for each of its "
             f"{NUMBERS[len(results.layout['partitions'])]} instances in the top's netlist, under "
             "the top's constraints of each mode at the SS and FF corners (``make flat-timing``). This record is "
             "generated by "
             f"``{command}`` (``scripts/bus_plan.py``) from the flat timing logs of commit {results.run}. Edit "
             "the script, not this page.", ""]
    rows, failed, listed = [], [], 0
    for (mode, corner), (figures, _) in sorted(results.flat.items()):
        setup, hold = figures["setup"], figures["hold"]
        verdict = "met" if setup[0] >= 0 and hold[0] >= 0 else "violated"
        unlisted = [name for name in figures["unclocked_names"]
                    if not any(flat_sta.named(name, pattern) for pattern, _ in results.allowed)]
        listed = max(listed, len(figures["unclocked_names"]) - len(unlisted))
        if unlisted:
            verdict = "unclocked registers"
        if verdict != "met":
            failed.append(f"{mode} {CORNERS[corner]}")
        rows.append([mode, CORNERS[corner], ps(setup[0]), ps(setup[1]), ps(hold[0]), ps(hold[1]),
                     f"{figures['unclocked']:,}", verdict])
    lines += ["Results", "-------", ""]
    lines += table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)",
                    "unclocked registers", "verdict"], rows)
    if failed:
        lines += [f"Timing is violated or registers are left unclocked in {', '.join(failed)}.", ""]
    elif listed:
        reasons = "; ".join(f"``{pattern}``, {reason}" for pattern, reason in results.allowed)
        lines += [f"Every mode and corner meets setup and hold. Every register is clocked but {listed:,} that the "
                  f"list of registers allowed to stay unclocked names ({reasons}).", ""]
    else:
        lines += ["Every mode and corner meets setup and hold, with every register clocked.", ""]

    paths = [(path_item["slack"], mode, corner, path_item) for (mode, corner), (_, found) in results.flat.items()
             for path_item in found]
    lines += ["Worst paths", "-----------", ""]
    for check, name in (("max", "setup"), ("min", "hold")):
        chosen = sorted((item for item in paths if item[3]["type"] == check), key=lambda item: item[0])[:3]
        if not chosen:
            raise PlanError(f"the flat timing logs hold no {name} path")
        for slack, mode, corner, found in chosen:
            inside = found["end"].split("/")[0] in results.layout["partitions"]
            lines += [f"* {name.capitalize()}, {mode} mode at {CORNERS[corner]}: {slack:.1f} ps, group {found['group']}.",
                      f"  From ``{found['start']}`` to ``{found['end']}``"
                      + (f", inside ``{found['end'].split('/')[0]}``" if inside else "")
                      + f", data arriving at {found.get('arrival', 'n/a')} ps."]
        lines.append("")

    lines += ["Against the sign-off", "--------------------", ""]
    if results.signoff is None:
        lines += ["No report of a whole sign-off run of the top was found, so the flat figures were not compared "
                  "with the sign-off's, which time the partitions by their abstract views.", ""]
    else:
        report = results.signoff
        same = report.get("inputs", {}).get(os.path.relpath(top_def, ROOT)) == digest(top_def)
        mean = results.timing[("func", "slow")]["mean"]
        lines += [f"The last whole sign-off of the top ended {report.get('verdict', 'without a verdict')} and timed the "
                  f"{NUMBERS[len(results.layout['partitions'])]} partitions by their abstract views. "
                  + ("It ran on the same top layout as the flat timing. " if same else
                     "It ran on an earlier top layout than the flat timing, so the differences below include the "
                     "changes of the layout as well as those of the abstract. ")
                  + "Note also that the top's port delays count from the mean clock arrival at the registers. Flat, "
                  f"that mean takes in the partitions' registers ({mean['all']:.1f} ps at SS), while the sign-off, "
                  "with the partitions abstract, takes the spine's registers alone "
                  f"({mean['spine']:.1f} ps flat). This alone shifts every path from or to a top port by about "
                  f"{abs(mean['all'] - mean['spine']):.1f} ps between the two runs. "
                  "Differences over 5 ps are flagged.", ""]
        figures = report.get("figures", {})
        endpoints = signoff_endpoints(results.signoff_path)
        rows, flagged = [], []
        for (mode, corner), (flat_figures, found) in sorted(results.flat.items()):
            for check, name in (("max", "setup"), ("min", "hold")):
                key = f"{name}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    raise PlanError(f"{results.signoff_path}: no figure {key}")
                signoff = figures[key] * 1000
                flat = flat_figures[name][0]
                difference = flat - signoff
                flag = abs(difference) > 5
                rows.append([mode, CORNERS[corner], name, ps(flat), ps(signoff), f"{difference:+.1f}", "yes" if flag else ""])
                if flag:
                    worst_flat = min((item for item in found if item["type"] == check), key=lambda item: item["slack"])
                    items = [item for item in endpoints.get((mode, corner), []) if item[3] == check]
                    worst_item = min(items, key=lambda item: item[4]) if items else None
                    flagged.append((mode, corner, name, worst_flat, worst_item))
        lines += table(["mode", "corner", "check", "flat (ps)", "sign-off (ps)", "difference", "over 5 ps"], rows)
        for mode, corner, name, worst_flat, worst_item in flagged:
            text = (f"* {name.capitalize()} in {mode} mode at {CORNERS[corner]}: the flat worst path runs from "
                    f"``{worst_flat['start']}`` to ``{worst_flat['end']}`` ({worst_flat['slack']:.1f} ps)")
            if worst_item:
                endpoint_slack = results.timing[(mode, corner)]["endpoint"].get(f"{worst_item[2]} {worst_item[3]}")
                text += (f", and the sign-off's from ``{worst_item[1].split(' to ')[0]}`` to ``{worst_item[2]}`` "
                         f"({worst_item[4] * 1000:.1f} ps), which has {ps(endpoint_slack)} ps flat.")
            else:
                text += "."
            lines += [text]
        if flagged:
            lines.append("")

        rows = []
        for (mode, corner), items in sorted(endpoints.items()):
            for kind, text, endpoint, check, slack in sorted(items):
                timed = results.timing[(mode, corner)]["endpoint"]
                if f"{endpoint} {check}" not in timed:
                    raise PlanError(f"the bus timing did not time the sign-off's endpoint {endpoint}; run it again")
                flat = timed[f"{endpoint} {check}"]
                if flat == "none":
                    raise PlanError(f"flat timing has no pin {endpoint}, which the sign-off names")
                if flat == "untimed":
                    rows.append([mode, CORNERS[corner], kind.replace("_", " "), f"``{endpoint}``", ps(slack * 1000),
                                 "no clock", "n/a", "yes"])
                    continue
                difference = flat - slack * 1000
                rows.append([mode, CORNERS[corner], kind.replace("_", " "), f"``{endpoint}``", ps(slack * 1000), ps(flat),
                             f"{difference:+.1f}", "yes" if abs(difference) > 5 else ""])
        lines += ["The sign-off names the worst endpoint of every kind of check. Flat, the same endpoints have:", ""]
        lines += table(["mode", "corner", "check", "endpoint", "sign-off (ps)", "flat (ps)", "difference", "over 5 ps"], rows)
        lines += ["The sign-off's typical corner and its pulse width and minimum period checks have no flat "
                  "counterpart here.", ""]
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("layout", help="stations and wiring of every bus from the routed DEFs")
    step.add_argument("--top-def", required=True)
    step.add_argument("--block-def", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--scan-segments", action="store_true",
                      help="each partition's chains enter it from a segment of spine flops")
    step.add_argument("--out", required=True)

    step = steps.add_parser("timing", help="flat timing through every bus, one session per mode and corner")
    step.add_argument("--layout", required=True)
    for name in ("--top-netlist", "--top-spef", "--block-netlist", "--block-spef"):
        step.add_argument(name, required=True)
    step.add_argument("--macro-lib", action="append", default=[])
    step.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    step.add_argument("--signoff-report")
    step.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    step.add_argument("--corner", action="append", choices=list(CORNERS), help="default: every corner")
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--out", required=True)

    step = steps.add_parser("write", help="bus plan, budgets and flat timing summary")
    step.add_argument("--layout", required=True)
    step.add_argument("--timing", required=True)
    step.add_argument("--flat", required=True)
    step.add_argument("--top-def", required=True)
    step.add_argument("--block-def", required=True)
    for name in ("--top-netlist", "--top-spef", "--block-netlist", "--block-spef"):
        step.add_argument(name, required=True)
    step.add_argument("--block-sdc", action="append", required=True, help="MODE=SDC of the partition")
    step.add_argument("--signoff-report")
    step.add_argument("--bus-plan", required=True)
    step.add_argument("--budgets", required=True)
    step.add_argument("--summary", required=True)
    step.add_argument("--unclocked-allowed", metavar="FILE",
                      help="registers that may stay unclocked, as flat timing takes them")
    step.add_argument("--command", default="make reports")

    args = parser.parse_args()
    try:
        if args.step == "layout":
            return layout(args)
        if args.step == "timing":
            return timing(args)
        sdc_files = dict(entry.split("=", 1) for entry in args.block_sdc)
        if set(sdc_files) != {"func", "shift"}:
            raise PlanError("--block-sdc needs func=SDC and shift=SDC")
        results = Results(args)
        write_bus_plan(results, args.bus_plan, args.command)
        write_budgets(results, args.budgets, args.command, sdc_files)
        write_summary(results, args.summary, args.command, args.top_def)
        print(f"bus plan: wrote {args.bus_plan}, {args.budgets} and {args.summary}")
        return 0
    except PlanError as error:
        print(f"bus plan: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
