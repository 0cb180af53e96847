#!/usr/bin/env python3
"""Scan shift simulation of a routed level, with chains traced from its netlist."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 96

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_CELL = re.compile(r"^SDFH")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unexpected text at offset {position}")


class Module:
    """One flat module of a netlist: ports, instances and net aliases."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    index = 0
    modules = {}
    module = None

    def peek():
        return stream[index][1] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        value = stream[index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{path}: expected {expected!r}, found {value!r}")
        index += 1
        return value

    def skip_statement():
        while take() != ";":
            pass

    def range_spec():
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    # A net expression as a list of bits, most significant first
    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        kind, value = stream[index]
        take()
        if kind == "number":
            return constant_bits(value)
        if peek() == "[":
            msb, lsb = range_spec()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        if value in module.ports and module.ports[value][1] is not None:
            return module.port_bits(value)
        return [value]

    while index < len(stream):
        word = take()
        if word == "module":
            module = Module(take())
            modules[module.name] = module
            skip_statement()
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout"):
            msb = lsb = None
            if peek() == "[":
                msb, lsb = range_spec()
            while True:
                module.ports[take()] = (word, msb, lsb)
                if take() == ";":
                    break
        elif word in ("wire", "tri", "supply0", "supply1"):
            skip_statement()
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            module.aliases.extend(zip(left, right))
        else:
            cell = word
            if peek() == "#":
                raise NetlistError(f"{path}: parameters on {cell} are not expected in a netlist")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[name] = (cell, pins)
    return modules


def constant_bits(value):
    if "'" not in value:
        return [f"const:{value}"]
    width, rest = value.split("'")
    base = rest[-len(rest.lstrip("sS")):][0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


def cell_directions(model_files):
    """Output pins of every cell model, read from the models' port lists."""
    outputs = {}
    for path in model_files:
        current = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = outputs.setdefault(match.group(1), set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if match and current is not None:
                current.add(match.group(1))
    return outputs


class Connectivity:
    """Loads and drivers of every net of one module, with aliases merged."""

    def __init__(self, module, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise NetlistError(f"no model for cell {cell} ({name})")
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    bit_index = len(bits) - 1 - position
                    if pin in cell_outputs:
                        self.driver[net] = (name, pin, bit_index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit_index))
        self.port_of = {}
        for port, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(port):
                self.port_of[self.find(bit)] = (bit, direction)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin, bit=0):
        bits = self.module.instances[instance][1].get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - bit])


def next_stages(connect, net, block_chains):
    """What a chain net reaches through buffers and inverters: SI pins,
    partition scan inputs and scan_out ports, each with the number of
    inverters on the way."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inverters = frontier.pop()
        port = connect.port_of.get(current)
        if port and port[1] == "output" and port[0].startswith("scan_out"):
            found.append(("port", port[0], inverters))
        for instance, pin, bit in connect.loads.get(current, []):
            cell = connect.module.instances[instance][0]
            if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                found.append(("flop", instance, inverters))
            elif cell in block_chains and pin == "scan_in":
                found.append(("block", (instance, bit), inverters))
            elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                output = connect.pin_net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverters + (1 if INVERTER_CELL.match(cell) else 0)))
    return found


def clock_source(connect, net, limit=64):
    """Top port that a clock pin's net comes from, through the clock tree."""
    for _ in range(limit):
        port = connect.port_of.get(net)
        if port and port[1] == "input":
            return port[0]
        driver = connect.driver.get(net)
        if driver is None:
            return None
        instance, pin, _ = driver
        cell = connect.module.instances[instance][0]
        if CLOCK_GATE_CELL.match(cell):
            net = connect.pin_net(instance, "CLK")
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = connect.pin_net(instance, "A")
        else:
            return f"{instance}/{pin}"
        if net is None:
            return None
    return None


def trace_chains(module, outputs, block_chains, off_chain=()):
    """Follow every chain of a module from its scan_in bit to its scan_out."""
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in and scan_out ports")
    connect = Connectivity(module, outputs)
    scan_in_bits = module.port_bits("scan_in")
    chains = []
    on_chain = set()
    problems = []

    for port_bit in reversed(scan_in_bits):
        index = int(re.search(r"\[(\d+)\]", port_bit).group(1)) if "[" in port_bit else 0
        chain = {"index": index, "length": 0, "inversions": 0, "inverter_cells": 0, "flops": [], "domains": set(),
                 "blocks": [], "segments": [], "end": None, "error": None}
        net = connect.find(port_bit)
        parity = 0
        visited = set()
        while True:
            found = next_stages(connect, net, block_chains)
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else port_bit
                if not found:
                    chain["error"] = f"broken after {where}: nothing on the chain net"
                else:
                    names = ", ".join(str(item[1]) for item in found[:4])
                    chain["error"] = f"fork after {where}: {names}"
                break
            kind, target, inverters = found[0]
            chain["inversions"] += inverters
            chain["inverter_cells"] += inverters
            parity ^= inverters & 1
            if kind == "port":
                chain["end"] = target
                break
            if target in visited:
                chain["error"] = f"loop at {target}"
                break
            visited.add(target)
            if kind == "flop":
                chain["length"] += 1
                chain["inversions"] += 1
                parity ^= 1
                chain["flops"].append(target)
                if chain["segments"] and chain["segments"][-1][0] == "flops":
                    chain["segments"][-1][1] += 1
                else:
                    chain["segments"].append(["flops", 1])
                on_chain.add(target)
                chain["domains"].add(clock_source(connect, connect.pin_net(target, "CLK")))
                net = connect.pin_net(target, "QN")
                if net is None:
                    chain["error"] = f"{target} drives nothing"
                    break
            else:
                instance, bit = target
                cell = module.instances[instance][0]
                block = block_chains[cell].get(bit)
                if block is None or block["error"]:
                    chain["error"] = f"partition chain {instance} scan_in[{bit}] is broken"
                    break
                chain["length"] += block["length"]
                chain["inversions"] += block["inversions"]
                chain["inverter_cells"] += block["inverter_cells"]
                parity ^= block["parity"]
                chain["blocks"].append(f"{instance}[{bit}]")
                chain["segments"].append(["block", f"{instance}[{bit}]"])
                chain["domains"].add(clock_source(connect, connect.pin_net(instance, "clk")))
                net = connect.pin_net(instance, "scan_out", bit)
                if net is None:
                    chain["error"] = f"{instance} scan_out[{bit}] drives nothing"
                    break
        chain["parity"] = parity
        if chain["end"] and chain["end"] != f"scan_out[{index}]" and not chain["error"]:
            chain["error"] = f"ends on {chain['end']}"
        chains.append(chain)

    # Flops that no chain reaches, and flops whose scan enable is not scan_en.
    # Flops and clock gates matching an off-chain pattern (reset
    # synchronizers, spare cells) need no scan enable.
    for name, (cell, pins) in module.instances.items():
        allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in off_chain)
        if FLOP_CELL.match(cell) and name not in on_chain:
            problems.append(("off chain" if allowed else "left off the chains", name, cell))
        if allowed and name not in on_chain:
            continue
        if SCAN_FLOP_CELL.match(cell) or CLOCK_GATE_CELL.match(cell) or cell in block_chains:
            pin = "scan_en" if cell in block_chains else "SE"
            source = enable_source(connect, connect.pin_net(name, pin))
            if source != "scan_en":
                problems.append(("scan enable", name, source))
    return chains, problems


def enable_source(connect, net, limit=64):
    """Input port behind a scan enable pin, through buffers and inverters;
    an odd number of inverters is reported as the inverted port."""
    inverted = False
    for _ in range(limit):
        if net is None:
            return None
        port = connect.port_of.get(net)
        if port and port[1] == "input":
            return f"inverted {port[0]}" if inverted else port[0]
        driver = connect.driver.get(net)
        if driver is None:
            return net.replace("const:", "tied to ")
        instance, pin, _ = driver
        cell = connect.module.instances[instance][0]
        if INVERTER_CELL.match(cell):
            inverted = not inverted
        elif not BUFFER_CELL.match(cell):
            return f"{instance}/{pin}"
        net = connect.pin_net(instance, "A")
    return None


# Cell models

def kit_libraries(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        libraries.append(folder / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        for group in ("SIMPLE", "AO", "OA"):
            libraries.append(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
    return libraries


def build_cell_models(flow_home, folder):
    """Verilog models of the kit's cells, made from the Liberty functions.
    The clock gate has no function there and comes from sim/cells."""
    models = folder / "kit_cells.v"
    if models.exists():
        return models
    folder.mkdir(parents=True, exist_ok=True)
    plain = []
    for library in kit_libraries(flow_home):
        if not library.exists():
            raise FileNotFoundError(library)
        target = folder / library.name.removesuffix(".gz")
        if library.suffix == ".gz":
            subprocess.run(f"zcat {library} > {target}", shell=True, check=True)
        else:
            target.write_bytes(library.read_bytes())
        plain.append(str(target))
    script = f"read_liberty -ignore_miss_func {' '.join(plain)}; write_verilog -noattr {models}.tmp"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env={**os.environ, "TMPDIR": "/tmp"})
    Path(f"{models}.tmp").rename(models)
    for path in plain:
        Path(path).unlink()
    return models


# Harness

def chain_bits(seed, index, count):
    generator = random.Random(seed * 1000 + index)
    return [generator.getrandbits(1) for _ in range(count)]


def write_harness(folder, top, module, chains, seed):
    """Bench, stimulus and expected values for one level. A chain of
    length L shows the bit shifted in at edge k on scan_out after edge
    k + L - 1, inverted once for every inverting stage on the way."""
    width = len(chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [[0] * width for _ in range(cycles)]
    checked = [[0] * width for _ in range(cycles)]
    for chain in chains:
        bit = chain["index"]
        pattern = chain_bits(seed, bit, cycles)
        for cycle in range(cycles):
            stimulus[cycle][bit] = pattern[cycle]
            source = cycle - chain["length"] + 1
            if source >= 0:
                expected[cycle][bit] = pattern[source] ^ chain["parity"]
                checked[cycle][bit] = 1

    def hex_rows(rows):
        digits = (width + 3) // 4
        return "".join(f"{int(''.join(str(b) for b in reversed(row)), 2):0{digits}x}\n" for row in rows)

    (folder / "stimulus.hex").write_text(hex_rows(stimulus))
    (folder / "expected.hex").write_text(hex_rows(expected))
    (folder / "checked.hex").write_text(hex_rows(checked))

    # Test inputs high, resets released, every other input low
    held_high = ("scan_en", "scan_mode", "rst_n", "hresetn", "hready")
    clocks = [port for port in ("clk", "hclk") if port in module.ports]
    declarations = []
    for port, (direction, msb, lsb) in module.ports.items():
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input" and port not in ("scan_in", *clocks):
            declarations.append(f"  logic {size}{port};")
            declarations.append(f"  assign {port} = '{1 if port in held_high else 0};")
        elif direction == "output" and port != "scan_out":
            declarations.append(f"  wire {size}{port};")
    half = SHIFT_PERIOD_NS / 2
    bench = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "  logic [CHAINS-1:0] expected [0:CYCLES-1];",
        "  logic [CHAINS-1:0] checked [0:CYCLES-1];",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  int compared [CHAINS];",
        "  int failed [CHAINS];",
        "  int first_failure [CHAINS];",
        "",
    ]
    for clock in clocks:
        bench.append(f"  logic {clock} = 1'b0;")
    bench += declarations
    bench.append("")
    bench.append(f"  {top} dut (")
    connections = [f"    .{port}({port})" for port in module.ports]
    bench.append(",\n".join(connections))
    bench.append("  );")
    bench += [
        "",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        '    $readmemh("expected.hex", expected);',
        '    $readmemh("checked.hex", checked);',
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      compared[chain] = 0;",
        "      failed[chain] = 0;",
        "      first_failure[chain] = -1;",
        "    end",
        "",
        "    // Inputs change and outputs are read half a period from the edges",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{half};",
        "      " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        f"      #{half};",
        "      " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (checked[cycle][chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        "            failed[chain]++;",
        "            if (first_failure[chain] < 0) first_failure[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        '      $display("chain %0d compared %0d failed %0d first %0d", chain, compared[chain], failed[chain],',
        "               first_failure[chain]);",
        "    end",
        '    $display("scan shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (folder / "scan_shift_tb.sv").write_text("\n".join(bench))
    return cycles


def simulate(folder, files, threads):
    hook = Path(os.environ.get("SIM_SCAN_SHIFT", ROOT / "tools" / "sim_scan_shift.sh"))
    if not hook.is_file():
        print(f"simulator hook {hook} not found", file=sys.stderr)
        return None
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = folder / "simulation.log"
    with log.open("w") as handle:
        status = subprocess.run(["bash", str(hook), str(file_list), "scan_shift_tb", str(folder), str(threads)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=folder).returncode
    text = log.read_text()

    # The SRAM models flag an unknown address while enabled, which is normal
    # in shift because the flops that drive the macros hold the pattern.
    errors = re.findall(r"^ERROR: (\S+?):\d+:", text, re.MULTILINE)
    macro_errors = [path for path in errors if Path(path).parent == ROOT / "sim" / "macros"]
    if macro_errors:
        print(f"{len(macro_errors)} SRAM model messages on unknown inputs during shift, not counted")
    if errors == macro_errors and "scan shift done" in text:
        status = 0
    if status != 0 or "scan shift done" not in text:
        print(f"simulation failed (exit {status}), see {log}", file=sys.stderr)
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        return None
    results = {}
    for match in re.finditer(r"chain (\d+) compared (\d+) failed (\d+) first (-?\d+)", text):
        results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    return results


def describe(chain):
    """Path of a chain, such as "122 flops, then through u_corr0[0]; clock
    clk". A chain of this level's flops alone gives its clock only."""
    parts = []
    if chain["blocks"]:
        steps = []
        for kind, value in chain["segments"]:
            if kind == "flops":
                steps.append(f"{value} flop" if value == 1 else f"{value} flops")
            else:
                steps.append(f"through {value}")
        parts.append(", then ".join(steps))
    domains = sorted(str(domain) for domain in chain["domains"])
    parts.append("clock " + "+".join(domains) if domains else "no clock")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the level")
    parser.add_argument("--block-netlist", type=Path, action="append", default=[],
                        help="final netlist of a hardened block that the level instantiates")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--off-chain", action="append", default=[], metavar="GLOB",
                        help="flops that may stay off the chains, such as reset synchronizers")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, simulate nothing")
    parser.add_argument("--max-over-mean", type=float, metavar="RATIO",
                        help="fail when the longest chain is more than RATIO times the mean length")
    arguments = parser.parse_args()
    if arguments.max_over_mean is not None and not arguments.max_over_mean > 0:
        parser.error("--max-over-mean must be a positive ratio")
    arguments.build = arguments.build.resolve()
    arguments.netlist = arguments.netlist.resolve()
    arguments.block_netlist = [path.resolve() for path in arguments.block_netlist]
    arguments.build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Models and connectivity
    models = build_cell_models(arguments.flow_home, arguments.build.parent / "cells")
    macro_models = sorted((ROOT / "sim" / "macros").glob("*.v"))
    clock_gates = sorted((ROOT / "sim" / "cells").glob("ICG*.v"))
    outputs = cell_directions([models, *clock_gates, *macro_models])

    status = 0
    block_chains = {}
    for path in arguments.block_netlist:
        for name, block in parse_netlist(path).items():
            outputs[name] = {port for port, (direction, _, _) in block.ports.items() if direction == "output"}
            chains, problems = trace_chains(block, outputs, {}, arguments.off_chain)
            block_chains[name] = {chain["index"]: chain for chain in chains}
            print(f"block {name}: {len(chains)} chains traced")
            status |= report_problems(name, chains, problems)

    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(arguments.netlist.stat().st_mtime))
    print(f"netlist {arguments.netlist}, written {stamp} UTC")
    modules = parse_netlist(arguments.netlist)
    if len(modules) != 1:
        raise NetlistError(f"{arguments.netlist}: expected one module, found {len(modules)}")
    top, module = next(iter(modules.items()))
    chains, problems = trace_chains(module, outputs, block_chains, arguments.off_chain)
    status |= report_problems(top, chains, problems)
    print(f"traced {len(chains)} chains of {top} in {time.time() - started:.0f} s")

    broken = [chain for chain in chains if chain["error"]]
    if broken or arguments.trace_only:
        print_table(top, chains, None)
        status |= balance(top, chains, arguments.max_over_mean)
        return 1 if broken or status else 0

    # Simulation
    cycles = write_harness(arguments.build, top, module, chains, arguments.seed)
    files = [models, *clock_gates, *macro_models, *arguments.block_netlist, arguments.netlist,
             arguments.build / "scan_shift_tb.sv"]
    simulated = time.time()
    results = simulate(arguments.build, files, arguments.threads)
    print(f"simulated {cycles} shift cycles in {time.time() - simulated:.0f} s")
    if results is None:
        print_table(top, chains, {})
        balance(top, chains, arguments.max_over_mean)
        return 1
    failed = print_table(top, chains, results)
    status |= balance(top, chains, arguments.max_over_mean)
    return 1 if failed or status else 0


def report_problems(level, chains, problems):
    status = 0
    for chain in chains:
        if len(chain["domains"]) > 1:
            print(f"{level}: chain {chain['index']} crosses clock domains: {sorted(map(str, chain['domains']))}")
            status = 1
        # A chain that ends in a partition ends on the partition's last flop
        ends_here = chain["segments"] and chain["segments"][-1][0] == "flops"
        last = chain["flops"][-1] if ends_here else ""
        if ".meta" in last:
            print(f"{level}: chain {chain['index']} ends on synchronizer stage {last}")
            status = 1
        if None in chain["domains"]:
            print(f"{level}: chain {chain['index']} has a flop with no clock from a port")
            status = 1
    for kind, name, detail in problems:
        print(f"{level}: {kind}: {name} ({detail})")
        if kind != "off chain":
            status = 1
    return status


def balance(top, chains, limit):
    """Longest chain against the mean of all chains; fails above the limit."""
    broken = sum(1 for chain in chains if chain["error"])
    if broken or not chains:
        print(f"{top}: balance: not measured, {broken} of {len(chains)} chains broken")
        return 1
    lengths = [chain["length"] for chain in chains]
    longest = max(chains, key=lambda chain: chain["length"])
    mean = sum(lengths) / len(lengths)
    ratio = longest["length"] / mean if mean else float("inf")
    line = (f"{top}: balance: longest {longest['length']} (chain {longest['index']}), mean {mean:.1f} over "
            f"{len(lengths)} chains, longest/mean {ratio:.3f}")
    if limit is None:
        print(line)
        return 0
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"{line}, limit {limit:.3f} {verdict}")
    return 0 if verdict == "PASS" else 1


def print_table(top, chains, results):
    failed = 0
    print(f"\n{top}: chain  length  inverters  inversions  polarity  compared  failed  result  path")
    for chain in sorted(chains, key=lambda item: item["index"]):
        if chain["error"]:
            verdict, compared, errors = "FAIL", "-", "-"
            note = chain["error"]
        elif results is None:
            verdict, compared, errors = "traced", "-", "-"
            note = describe(chain)
        elif chain["index"] not in results:
            verdict, compared, errors = "FAIL", "-", "-"
            note = "no simulation result"
        else:
            compared, errors, first = results[chain["index"]]
            verdict = "PASS" if errors == 0 and compared > 0 else "FAIL"
            note = describe(chain) + (f"; first wrong bit after edge {first}" if errors else "")
        if verdict == "FAIL":
            failed += 1
        polarity = "inverted" if chain["parity"] else "true"
        print(f"{top}: {chain['index']:5d}  {chain['length']:6d}  {chain['inverter_cells']:9d}  "
              f"{chain['inversions']:10d}  {polarity:8s}  "
              f"{compared!s:>8}  {errors!s:>6}  {verdict:6s}  {note}")
    print(f"{top}: {len(chains) - failed} of {len(chains)} chains pass")
    return failed


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, FileNotFoundError, subprocess.CalledProcessError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(1)
