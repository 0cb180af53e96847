#!/usr/bin/env python3
"""Top-level bench runs with a routed partition netlist, and mutants on the pins that an ECO connected."""

import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import TOKEN, NetlistError, build_cell_models  # noqa: E402

RECORD_HEADER = ["instance", "master", "pin", "direction", "net", "role"]
ROLES = ("detector", "fix", "tie", "repeat")
SELECT = "eco_mutant"
DEFAULT_RUN = "directed"


class BenchError(Exception):
    pass


# Netlist index

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class IndexedModule:
    def __init__(self, name):
        self.name = name
        self.header_end = None
        self.end = None
        self.instances = {}


def positioned_tokens(text):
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
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise NetlistError(f"unexpected text at offset {position}")


def index_netlist(text):
    """Every instance of every module, with the text span of each pin's
    connection, so that single connections can be rewritten in place."""
    stream = list(positioned_tokens(text))
    modules = {}
    module = None
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise NetlistError("netlist ends inside a statement")
        token = stream[index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r} at offset {token[2]}, found {token[1]!r}")
        index += 1
        return token

    def peek():
        return stream[index][1] if index < len(stream) else None

    def skip_statement():
        while take()[1] != ";":
            pass

    while index < len(stream):
        word = take()
        if word[1] == "module":
            module = IndexedModule(take()[1])
            modules[module.name] = module
            while True:
                token = take()
                if token[1] == ";":
                    module.header_end = token[3]
                    break
        elif word[1] == "endmodule":
            if module is None:
                raise NetlistError(f"endmodule without module at offset {word[2]}")
            module.end = word[2]
            module = None
        elif module is None:
            raise NetlistError(f"{word[1]!r} outside a module at offset {word[2]}")
        elif word[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"):
            skip_statement()
        else:
            if peek() == "#":
                raise NetlistError(f"parameters on {word[1]} are not expected in a netlist")
            instance = Instance(word[1], take()[1])
            take("(")
            while peek() != ")":
                if peek() != ".":
                    raise NetlistError(f"{instance.name}: connections by position are not supported")
                take(".")
                pin = take()[1]
                opening = take("(")
                start = end = opening[3]
                connection = []
                depth = 0
                while depth or peek() != ")":
                    token = take()
                    if not connection:
                        start = token[2]
                    if token[1] in "({":
                        depth += 1
                    elif token[1] in ")}":
                        depth -= 1
                    connection.append(token[1])
                    end = token[3]
                take(")")
                instance.pins[pin] = (start, end, "".join(connection))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance.name in module.instances:
                raise NetlistError(f"{module.name}: instance {instance.name} is declared twice")
            module.instances[instance.name] = instance
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules


def cell_ports(model_files):
    """Direction of every port of every cell and macro model."""
    ports = {}
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in model_files:
        current = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = ports.setdefault(match.group(1), {})
                continue
            match = declaration.match(line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
    return ports


# ECO record and mutants

def read_record(path):
    rows = []
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != RECORD_HEADER:
            raise BenchError(f"{path}: header must be {','.join(RECORD_HEADER)}, found {header}")
        for line, fields in enumerate(reader, start=2):
            if not any(field.strip() for field in fields):
                continue
            if len(fields) != len(RECORD_HEADER):
                raise BenchError(f"{path}:{line}: {len(fields)} fields, expected {len(RECORD_HEADER)}")
            row = {key: value.strip() for key, value in zip(RECORD_HEADER, fields)}
            empty = [key for key, value in row.items() if not value]
            if empty:
                raise BenchError(f"{path}:{line}: empty {', '.join(empty)}")
            row["instance"] = row["instance"].lstrip("\\")
            row["net"] = row["net"].lstrip("\\")
            if row["direction"] not in ("input", "output"):
                raise BenchError(f"{path}:{line}: direction {row['direction']!r} is neither input nor output")
            if row["role"] not in ROLES:
                raise BenchError(f"{path}:{line}: role {row['role']!r} is not one of {', '.join(ROLES)}")
            key = (row["instance"], row["pin"])
            if key in seen:
                raise BenchError(f"{path}:{line}: {row['instance']}/{row['pin']} is listed twice")
            seen.add(key)
            row["line"] = line
            rows.append(row)
    if not rows:
        raise BenchError(f"{path}: no pins listed")
    return rows


def list_mutants(rows):
    """Every input pin outside the ties and repeats, and every output of a
    fix gate, each held at 0 and at 1. A repeat is an input that carries the
    same net as an earlier input of the same instance (it stands in for a
    constant one); it is held together with that input, since holding one
    pin of the pair alone leaves the gate's function unchanged. Mutant
    numbers start at 1, because 0 selects the netlist as routed."""
    partners = {}
    for row in rows:
        if row["role"] != "repeat":
            continue
        if row["direction"] != "input":
            raise BenchError(f"line {row['line']}: {row['instance']}/{row['pin']} is a repeat but not an input")
        earlier = [other for other in rows if other["line"] < row["line"] and other["instance"] == row["instance"]
                   and other["direction"] == "input" and other["net"] == row["net"]
                   and other["role"] not in ("tie", "repeat")]
        if not earlier:
            raise BenchError(f"line {row['line']}: {row['instance']}/{row['pin']} repeats no earlier input "
                             f"of its instance on net {row['net']}")
        partners.setdefault(earlier[-1]["line"], []).append(row["pin"])
    mutants = []
    for row in rows:
        if row["direction"] == "input":
            mutable = row["role"] not in ("tie", "repeat")
        else:
            mutable = row["role"] == "fix"
        if not mutable:
            continue
        pins = [row["pin"]] + partners.get(row["line"], [])
        for value in (0, 1):
            mutants.append({**row, "number": len(mutants) + 1, "value": value, "pins": pins,
                            "name": f"{row['instance']}/{'+'.join(pins)} held at {value}"})
    if not mutants:
        raise BenchError("the record lists no pin to mutate")
    return mutants


def check_record(rows, modules, ports):
    """Every row must match the netlist exactly: the instance, its master,
    the pin, the pin's direction in the cell model and the connected net."""
    problems = []
    for row in rows:
        where = f"line {row['line']}: {row['instance']}/{row['pin']}"
        owners = [module for module in modules.values() if row["instance"] in module.instances]
        if not owners:
            problems.append(f"{where}: no such instance in the netlist")
            continue
        if len(owners) > 1:
            problems.append(f"{where}: instance found in several modules")
            continue
        instance = owners[0].instances[row["instance"]]
        if instance.cell != row["master"]:
            problems.append(f"{where}: master is {instance.cell} in the netlist, {row['master']} in the record")
            continue
        direction = ports.get(instance.cell, {}).get(row["pin"])
        if direction is None:
            problems.append(f"{where}: {instance.cell} has no pin {row['pin']}")
            continue
        if direction != row["direction"]:
            problems.append(f"{where}: pin is an {direction} of {instance.cell}, the record says {row['direction']}")
            continue
        if row["pin"] not in instance.pins or not instance.pins[row["pin"]][2]:
            problems.append(f"{where}: pin is not connected in the netlist")
            continue
        net = instance.pins[row["pin"]][2]
        if net != row["net"]:
            problems.append(f"{where}: connected to {net} in the netlist, {row['net']} in the record")
            continue
        if any(mark in net for mark in "{}:,'"):
            problems.append(f"{where}: connection {net} is not a single net")
    if problems:
        raise BenchError("the record does not match the netlist:\n  " + "\n  ".join(problems))


def mutable_netlist(text, modules, mutants):
    """Netlist text in which each mutated connection is chosen at run time
    by +eco_mutant=N. An input pin reads the forced value or its net, and
    the net behind a mutated output is driven through an assign from a new
    wire on the pin."""
    if re.search(rf"\b{SELECT}", text):
        raise BenchError(f"the netlist already holds {SELECT}; give the routed netlist, not a mutable copy")
    groups = {}
    for mutant in mutants:
        for pin in mutant.get("pins", [mutant["pin"]]):
            groups.setdefault((mutant["instance"], pin), []).append(mutant)

    edits = []
    wires = {}
    assigns = {}
    for (instance_name, pin), entries in groups.items():
        module = next(module for module in modules.values() if instance_name in module.instances)
        start, end, _ = module.instances[instance_name].pins[pin]
        original = text[start:end]
        choice = " : ".join(f"{SELECT} == {entry['number']} ? 1'b{entry['value']}" for entry in entries)
        if entries[0]["direction"] == "input":
            edits.append((start, end, f"{choice} : {original} "))
        else:
            wire = f"{SELECT}_raw_{entries[0]['number']}"
            edits.append((start, end, wire))
            wires.setdefault(module.name, []).append(f" wire {wire};\n")
            assigns.setdefault(module.name, []).append(f" assign {original} = {choice} : {wire};\n")

    # Select, read once at the start of the run, and the new wires
    owners = {next(name for name, module in modules.items() if key[0] in module.instances) for key in groups}
    for name in owners:
        module = modules[name]
        select = (f"\n integer {SELECT} = 0;\n initial begin\n"
                  f"  if (!$value$plusargs(\"{SELECT}=%d\", {SELECT})) {SELECT} = 0;\n end\n")
        edits.append((module.header_end, module.header_end, select + "".join(wires.get(name, []))))
        edits.append((module.end, module.end, "".join(assigns.get(name, []))))

    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# Bench

def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))


def run_entries(design, wanted):
    """Runs of the bench by the name that sign-off gives them
    (test=directed,seed=4), by their test name, or by their plusargs."""
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        raise BenchError("the design file gives no period for its first clock")
    period = f"+period_ns={clocks[0]['period_ns']:g}"
    entries = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
        entries.append({"name": name, "test": test, "plusargs": plusargs, "args": [*words, period]})
    chosen = []
    for run in wanted:
        matches = [entry for entry in entries if run in (entry["name"], entry["test"], entry["plusargs"])]
        if not matches:
            raise BenchError(f"no run {run!r} in the bench; it has {', '.join(entry['name'] for entry in entries)}")
        chosen.extend(entry for entry in matches if entry not in chosen)
    return chosen


def resolved(path):
    path = Path(path)
    if not path.exists():
        raise BenchError(f"{path} does not exist")
    return path.resolve()


def defines_text(*groups):
    lines = []
    for defines in groups:
        if not defines:
            continue
        if not isinstance(defines, dict):
            defines = dict(entry.split("=", 1) if "=" in entry else (entry, "") for entry in defines)
        for name, value in defines.items():
            lines.append(f"`define {name} {value}\n")
    return "".join(lines)


def write_file_list(design, build, model_files, netlist, replaced):
    """File list of the bench with the partition's RTL left out. Defines go
    into a file of their own, ahead of the sources, because a quoted value
    does not survive every simulator's reading of a file list."""
    bench = design["bench"]
    rtl = [resolved(path) for path in design["files"]]
    dropped = [path for path in rtl if module_names(path) & replaced]
    if not dropped:
        raise BenchError(f"no RTL file of the design holds module {', '.join(sorted(replaced))}")
    lines = [f"+incdir+{resolved(folder)}\n" for folder in [*design.get("inc", []), *bench.get("inc", [])]]
    defines = defines_text(design.get("defines"), bench.get("defines"))
    if defines:
        (build / "bench_defines.v").write_text(defines)
        lines.append(f"{build / 'bench_defines.v'}\n")
    sources = [*model_files, *[path for path in rtl if path not in dropped], netlist,
               *[resolved(path) for path in bench["files"]]]
    lines.extend(f"{path}\n" for path in sources)
    file_list = build / "files.f"
    file_list.write_text("".join(lines))
    return file_list, dropped


def run_folder(design, given):
    """The bench reads its data relative to the folder it starts in, which
    for a patched copy is the copy's root."""
    if given:
        return resolved(given)
    bench = design["bench"]
    paths = [*design["files"], *bench["files"], *bench.get("data", [])]
    if all(os.path.isabs(path) for path in paths):
        return Path(os.path.commonpath(paths))
    if any(os.path.isabs(path) for path in paths):
        raise BenchError("the design file mixes absolute and relative paths; give --root")
    return Path.cwd()


def judge(status, text):
    """Verdict of one run from the hook's exit status and the log."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failure = next((line for line in lines if "BENCH FAIL" in line), None)
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS" and failure is None:
        return "pass", ""
    if status in (0, 1) and failure:
        return "fail", failure
    if status == 1:
        return "fail", "the simulator reported an error"
    if status == 0:
        return "error", f"no BENCH PASS at the end (last line {last!r})"
    return "error", f"build or simulator failure (exit {status}), last line {last!r}"


class Simulator:
    def __init__(self, arguments, file_list, top, timescale, folder):
        self.hook = Path(os.environ.get("SIM_NETLIST_BENCH", ROOT / "tools" / "sim_netlist_bench.sh"))
        if not self.hook.is_file():
            raise BenchError(f"simulator hook {self.hook} not found")
        self.arguments = arguments
        self.file_list = file_list
        self.top = top
        self.timescale = timescale
        self.folder = folder
        self.first = True

    def run(self, run, log, extra=()):
        command = ["bash", str(self.hook), str(self.file_list), self.top, self.timescale,
                   str(self.arguments.build), str(self.arguments.threads), str(self.folder), str(log),
                   *run["args"], *extra]
        log.parent.mkdir(parents=True, exist_ok=True)
        log.write_text("")
        started = time.time()
        process = subprocess.Popen(command, start_new_session=True)
        try:
            status = process.wait(timeout=self.arguments.timeout)
        except subprocess.TimeoutExpired:
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
            process.wait()
            status = None
        seconds = time.time() - started
        with_build = self.first
        self.first = False
        if status is None:
            return {"verdict": "time-out", "note": f"stopped after {self.arguments.timeout} s", "seconds": seconds,
                    "with_build": with_build, "log": log}
        verdict, note = judge(status, log.read_text(errors="replace"))
        return {"verdict": verdict, "note": note, "seconds": seconds, "with_build": with_build, "log": log}


def print_runs(title, runs, results, expect):
    print(f"\n{title}")
    print(f"{'run':28s} {'verdict':8s} {'expected':8s} {'seconds':>8s}  note")
    met = True
    for run, result in zip(runs, results):
        ok = result["verdict"] == expect
        met &= ok
        seconds = f"{result['seconds']:.1f}" + ("*" if result["with_build"] else "")
        print(f"{run['name']:28s} {result['verdict']:8s} {expect:8s} {seconds:>8s}  "
              f"{'' if ok else 'NOT MET '}{result['note']}")
    if any(result["with_build"] for result in results):
        print("* first run, which includes any build")
    return met


def mutant_table(simulator, runs, mutants, build):
    print(f"\n{'mutant':>6s}  {'pin':44s} {'held':>4s}  {'verdict':10s} {'seconds':>8s}  run, first failure")
    caught = 0
    for mutant in mutants:
        verdict, detail, seconds = "survived", "every run passed", 0.0
        for run in runs:
            log = build / "mutants" / f"{mutant['number']:03d}_{safe(run['name'])}.log"
            result = simulator.run(run, log, [f"+{SELECT}={mutant['number']}"])
            seconds += result["seconds"]
            if result["verdict"] == "pass":
                continue
            if result["verdict"] == "fail":
                verdict, detail = "caught", f"{run['name']}: {result['note']}"
            else:
                verdict, detail = result["verdict"], f"{run['name']}: {result['note']}"
            break
        caught += verdict == "caught"
        pin = f"{mutant['instance']}/{'+'.join(mutant['pins'])} ({mutant['role']})"
        print(f"{mutant['number']:6d}  {pin:44s} {mutant['value']:4d}  {verdict:10s} {seconds:8.1f}  {detail[:90]}",
              flush=True)
    print(f"{caught} of {len(mutants)} mutants caught")
    return caught == len(mutants)


def safe(name):
    return re.sub(r"[^A-Za-z0-9_.=-]+", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="design file whose bench and top RTL are used")
    parser.add_argument("--block-netlist", type=Path, required=True,
                        help="routed netlist whose modules replace the RTL of the same names")
    parser.add_argument("--run", action="append", default=[],
                        help=f"run by test name, sign-off name or plusargs (default {DEFAULT_RUN})")
    parser.add_argument("--build", type=Path, default=Path("build/netlist_bench"))
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--mutants", type=Path, metavar="CSV", help="ECO record whose pins are mutated")
    parser.add_argument("--mutant", type=int, metavar="N", help="run mutant N alone, judged by --expect")
    parser.add_argument("--root", type=Path, help="folder the runs start in (default: the copy's root)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="seconds allowed for one run")
    arguments = parser.parse_args()
    if arguments.mutant is not None and arguments.mutants is None:
        parser.error("--mutant needs --mutants")
    if arguments.mutants is not None and arguments.mutant is None and arguments.expect == "fail":
        parser.error("with --mutants the routed netlist must pass; --expect fail applies to --mutant N")
    if arguments.threads < 1:
        parser.error("--threads must be at least 1")
    started = time.time()

    design = json.loads(resolved(arguments.design).read_text())
    runs = run_entries(design, arguments.run or [DEFAULT_RUN])
    rows = read_record(arguments.mutants) if arguments.mutants else []
    mutants = list_mutants(rows) if rows else []
    if arguments.mutant is not None and not 1 <= arguments.mutant <= len(mutants):
        raise BenchError(f"mutant {arguments.mutant} is not in 1 to {len(mutants)}")
    netlist = resolved(arguments.block_netlist)
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(netlist.stat().st_mtime))
    print(f"netlist {netlist}, written {stamp} UTC")

    # Models and netlist
    cells = build_cell_models(arguments.flow_home, arguments.build / "cells")
    model_files = [cells, *sorted((ROOT / "sim" / "cells").glob("ICG*.v")),
                   *sorted((ROOT / "sim" / "macros").glob("*.v"))]
    ports = cell_ports(model_files)
    text = netlist.read_text()
    modules = index_netlist(text)
    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances.values()
                      if instance.cell not in ports and instance.cell not in modules})
    if unknown:
        raise BenchError(f"no model for cells {', '.join(unknown[:8])}")
    print(f"modules {', '.join(modules)}: "
          f"{sum(len(module.instances) for module in modules.values())} instances, indexed in "
          f"{time.time() - started:.0f} s")

    # Mutable copy
    simulated = netlist
    if mutants:
        check_record(rows, modules, ports)
        simulated = arguments.build / f"{netlist.stem}.mutable.v"
        if simulated.resolve() == netlist:
            raise BenchError("the mutable copy would overwrite the input netlist")
        simulated.write_text(mutable_netlist(text, modules, mutants))
        roles = ", ".join(f"{sum(row['role'] == role for row in rows)} {role}" for role in ROLES)
        print(f"record {arguments.mutants}: {len(rows)} pins ({roles}), {len(mutants)} mutants, copy {simulated}")

    file_list, dropped = write_file_list(design, arguments.build, model_files, simulated, set(modules))
    folder = run_folder(design, arguments.root)
    print(f"RTL replaced by the netlist: {', '.join(path.name for path in dropped)}")
    print(f"runs start in {folder}: {', '.join(run['name'] for run in runs)}")
    simulator = Simulator(arguments, file_list, design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"),
                          folder)

    # Plain runs, or one mutant
    if not mutants or arguments.mutant is not None:
        extra = [f"+{SELECT}={arguments.mutant}"] if arguments.mutant is not None else []
        tag = f"mutant_{arguments.mutant:03d}_" if arguments.mutant is not None else ""
        results = [simulator.run(run, arguments.build / f"{tag}{safe(run['name'])}.log", extra) for run in runs]
        title = f"mutant {arguments.mutant}: {mutants[arguments.mutant - 1]['name']}" if extra else "runs"
        met = print_runs(title, runs, results, arguments.expect)
        print(f"{'every run met' if met else 'NOT every run met'} the expectation ({arguments.expect}), "
              f"{time.time() - started:.0f} s in all")
        return 0 if met else 1

    # Routed netlist first, then every mutant in the same build
    baseline = [simulator.run(run, arguments.build / f"mutant_000_{safe(run['name'])}.log", [f"+{SELECT}=0"])
                for run in runs]
    if not print_runs("no mutant", runs, baseline, "pass"):
        print("the netlist without mutants must pass; mutants not run")
        return 1
    every_caught = mutant_table(simulator, runs, mutants, arguments.build)
    print(f"{time.time() - started:.0f} s in all")
    return 0 if every_caught else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BenchError, NetlistError, FileNotFoundError, subprocess.CalledProcessError) as error:
        print(f"netlist_bench: {error}", file=sys.stderr)
        sys.exit(1)
