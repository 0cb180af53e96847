#!/usr/bin/env python3
"""Floorplan and scan targets of a placed partition; exits 1 on a miss."""

import argparse
import fnmatch
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation names and the edge that a macro's west edge turns to
WEST_EDGE_TURNS_TO = {
    "N": "west", "FS": "west",
    "FN": "east", "S": "east",
    "W": "south", "FW": "south",
    "E": "north", "FE": "north",
}


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and signal pin boxes of every macro in the LEFs."""
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            cells[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return cells


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            name, master = entry.split()[1:3]
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if re.search(r"\+\s+SPECIAL", entry) or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        pins[name] = {
            "net": net.group(1) if net else name,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        head = entry.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in entry:
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append(tuple(int(value) / units for value in rect.groups()))

    supply_layers = set(re.findall(r"\b(M\d|Pad)\b", "\n".join(statements(text, "SPECIALNETS"))))
    signal_layers = set(re.findall(r"\b(M\d|Pad)\b", "\n".join(statements(text, "NETS"))))
    return {
        "die": die, "components": components, "pins": pins, "nets": nets,
        "blockages": blockages, "supply_layers": supply_layers, "signal_layers": signal_layers,
    }


def box(component, cells):
    master, _, x, y, orient = component
    cell = cells[master]
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + cell["width"], y + cell["height"])
    return (x, y, x + cell["height"], y + cell["width"])


def strip_beside(outline, edge, width):
    """The band of the given width just outside one edge of a box."""
    return {"east": (outline[2], outline[1], outline[2] + width, outline[3]),
            "west": (outline[0] - width, outline[1], outline[0], outline[3]),
            "north": (outline[0], outline[3], outline[2], outline[3] + width),
            "south": (outline[0], outline[1] - width, outline[2], outline[1])}[edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(area, rectangles):
    """True if the union of the rectangles covers the area (checked on a grid)."""
    steps = 40
    for i in range(steps):
        for j in range(steps):
            x = area[0] + (area[2] - area[0]) * (i + 0.5) / steps
            y = area[1] + (area[3] - area[1]) * (j + 0.5) / steps
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def pin_edge(cell):
    """Edge of the macro, unrotated, that holds all its signal pins."""
    edges = set()
    for x1, y1, x2, y2 in cell["pins"]:
        if x1 <= 0.001:
            edges.add("west")
        elif x2 >= cell["width"] - 0.001:
            edges.add("east")
        elif y1 <= 0.001:
            edges.add("south")
        elif y2 >= cell["height"] - 0.001:
            edges.add("north")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def trace_chains(design, cells):
    """Follow every scan input through SI pins to a scan output."""
    by_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}

    chains = {}
    misses = []
    for port in sorted(design["pins"]):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        index = match.group(1)
        net = design["pins"][port]["net"]
        flops = []
        seen = set()
        while net not in seen:
            seen.add(net)
            if port_of_net.get(net) == "scan_out[%s]" % index:
                chains[index] = flops
                break
            loads = [(instance, pin) for instance, pin in design["nets"].get(net, []) if instance != "PIN"]
            scan_loads = [(instance, pin) for instance, pin in loads if pin == "SI"]
            buffers = [(instance, pin) for instance, pin in loads
                       if pin == "A" and design["components"].get(instance, ("",))[0].startswith("BUF")]
            if len(scan_loads) == 1:
                flop = scan_loads[0][0]
                flops.append(flop)
                net = by_pin.get((flop, "QN"))
            elif not scan_loads and len(buffers) == 1:
                net = by_pin.get((buffers[0][0], "Y"))
            else:
                misses.append("chain %s: %d scan loads on net %s" % (index, len(scan_loads), net))
                break
            if net is None:
                misses.append("chain %s ends at %s without reaching scan_out[%s]" % (index, flops[-1] if flops else port, index))
                break
    return chains, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--utilization", type=float, nargs=2, default=[46.0, 56.0], metavar=("LOW", "HIGH"),
                        help="allowed window in percent; the routed target is 54")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--pin-edge", default="east", help="the edge that faces the spine")
    parser.add_argument("--off-chain", action="append", default=[], metavar="GLOB",
                        help="scan cells that stay off the chains, such as spares")
    parser.add_argument("--keepout", type=float, default=2.0, help="um kept free beside each macro's pin edge")
    parser.add_argument("--stack-gap", type=float, default=1.0,
                        help="um allowed between stacked macros for metal spacing; it must hold no cell")
    parser.add_argument("--sram-arrangement", choices=("stack", "pair"), default="stack",
                        help="stack: upright against the far edge, pins toward the spine; pair: upright, back to "
                        "back against the south core edge, pins facing west and east")
    parser.add_argument("--pair-bay", type=float, default=16.0,
                        help="um at least from the west core edge to the pair: 14 for the bay's rows and taps "
                        "plus the keep-out")
    parser.add_argument("--track-pitch", type=float, default=0.048,
                        help="um; the pair is rounded onto this grid (ASAP7 M4)")
    parser.add_argument("--top-layer", default="M6")
    args = parser.parse_args()

    settings = read_config(args.config)
    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
                if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    cells = read_lefs(lefs)
    design = read_def(args.def_file)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print("%s  %-22s %s" % ("PASS" if passed else "MISS", name, detail))

    # Utilization: standard cells and taps plus macros over the core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_box = tuple(core)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for master, *_ in design["components"].values():
        if master not in cells:
            unknown.add(master)
            continue
        cell = cells[master]
        if cell["class"].startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            continue
        used += cell["width"] * cell["height"]
    utilization = 100.0 * used / core_area
    low, high = args.utilization
    check("cells known", not unknown, ", ".join(sorted(unknown)) or "every master has a LEF")
    check("utilization", low <= utilization <= high,
          "%.1f%% of %.0f um2 (window %.0f to %.0f%%)" % (utilization, core_area, low, high))

    # Placement: nothing left unplaced
    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    check("placed", not unplaced, "%d unplaced instances" % len(unplaced))

    # Pins: all on the spine-facing edge, on M4 and M6
    die = design["die"]
    edge_coordinate = {"east": die[2], "west": die[0], "north": die[3], "south": die[1]}[args.pin_edge]
    off_edge = []
    for name, pin in design["pins"].items():
        position = pin["x"] if args.pin_edge in ("east", "west") else pin["y"]
        if position is None or abs(position - edge_coordinate) > 0.5 or pin["layer"] not in ("M4", "M6"):
            off_edge.append(name)
    check("pin side", not off_edge,
          "%d of %d pins off the %s edge or off M4/M6%s" % (len(off_edge), len(design["pins"]), args.pin_edge,
                                                          (": " + " ".join(off_edge[:5])) if off_edge else ""))

    # Macros
    opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}
    far = opposite[args.pin_edge]
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component[0], {}).get("class", "").startswith("BLOCK")}
    check("macros", bool(macros), "%d macros" % len(macros))
    if args.sram_arrangement == "stack":
        # Upright at the far edge, pins toward the spine
        for name, component in sorted(macros.items()):
            master, status, x, y, orient = component
            edge = pin_edge(cells[master])
            facing = WEST_EDGE_TURNS_TO.get(orient) if edge == "west" else None
            check("macro orientation", facing == args.pin_edge,
                  "%s %s: pin edge %s turned %s to the %s" % (name, master, edge, orient, facing))
            outline = box(component, cells)
            far_gap = {"west": outline[0] - core[0], "east": core[2] - outline[2],
                       "south": outline[1] - core[1], "north": core[3] - outline[3]}[far]
            check("macro at far edge", abs(far_gap) < 0.01 and status in ("FIXED", "FIRM"),
                  "%s %.2f um from the %s core edge, %s" % (name, far_gap, far, status))
            keepout = strip_beside(outline, args.pin_edge, args.keepout)
            intruders = [other for other, part in design["components"].items()
                         if other not in macros and part[1] != "UNPLACED" and part[0] in cells
                         and not cells[part[0]]["class"].startswith("CORE WELLTAP")
                         and overlaps(box(part, cells), keepout)]
            check("keep-out", covered(keepout, design["blockages"]) and not intruders,
                  "%s: %.1f um beside its pins %s, %d cells inside" % (
                      name, args.keepout, "blocked" if covered(keepout, design["blockages"]) else "not blocked",
                      len(intruders)))
        # Stacked macros leave no pocket: at most a spacing gap between them, and
        # no cell in it
        stack = sorted(box(component, cells) for component in macros.values())
        for lower, upper in zip(stack, stack[1:]):
            gap = upper[1] - lower[3]
            pocket = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
            inside = [other for other, part in design["components"].items()
                      if other not in macros and part[1] != "UNPLACED" and part[0] in cells
                      and gap > 0.001 and overlaps(box(part, cells), pocket)]
            check("macro stack", -0.001 <= gap <= args.stack_gap and not inside,
                  "gap of %.2f um between stacked macros (at most %.1f), %d cells in it" % (gap, args.stack_gap, len(inside)))
    else:
        # Upright and back to back against the south core edge, pins facing away
        # from each other
        pair = sorted(macros.items(), key=lambda item: box(item[1], cells)[:2])
        check("macro pair", len(pair) == 2,
              "%d macros%s" % (len(pair), (": " + " ".join(name for name, _ in pair)) if pair else ""))
        if len(pair) == 2:
            outlines = [box(component, cells) for _, component in pair]
            for (name, component), outline, wanted in zip(pair, outlines, ("west", "east")):
                master, status, x, y, orient = component
                # Flush up to the track rounding of the placement
                south_gap = outline[1] - core[1]
                flush = -0.01 <= south_gap < args.track_pitch + 0.01
                check("macro at south edge", flush and status in ("FIXED", "FIRM"),
                      "%s %.3f um from the south core edge, %s" % (name, south_gap, status))
                edge = pin_edge(cells[master])
                facing = WEST_EDGE_TURNS_TO.get(orient) if edge == "west" else None
                check("macro orientation", facing == wanted,
                      "%s %s: pin edge %s turned %s to the %s, wanted %s" % (name, master, edge, orient, facing, wanted))
            west, east = outlines
            gap = east[0] - west[2]
            check("macros back to back", abs(gap) <= 0.01, "gap of %.3f um between the pair" % gap)
            # The placement rounds the bay to the nearest track
            bay = west[0] - core[0]
            check("pin bay", bay >= args.pair_bay - args.track_pitch / 2 - 0.01,
                  "%.3f um from the west core edge to the pair (at least %.1f)" % (bay, args.pair_bay))

            # Keep-out from the south core edge to the top of the pair and past
            # each pin edge
            area = (west[0] - args.keepout, core[1], east[2] + args.keepout, max(west[3], east[3]))
            intruders = [other for other, part in design["components"].items()
                         if other not in macros and part[1] != "UNPLACED" and part[0] in cells
                         and not cells[part[0]]["class"].startswith("CORE WELLTAP")
                         and overlaps(box(part, cells), area)]
            blocked = covered(area, design["blockages"])
            check("keep-out", blocked and not intruders,
                  "pair and %.1f um beside its pins %s, %d cells inside%s" % (
                      args.keepout, "blocked" if blocked else "not blocked", len(intruders),
                      (": " + " ".join(sorted(intruders)[:3])) if intruders else ""))

    # Scan chains
    chains, misses = trace_chains(design, cells)
    scan_flops = [name for name, component in design["components"].items()
                  if component[0].startswith("SDF") and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.off_chain)]
    on_chains = sum(len(flops) for flops in chains.values())
    lengths = sorted(len(flops) for flops in chains.values())
    check("scan chains", len(chains) == args.chains and not misses,
          "%d complete chains of %s flops%s" % (len(chains), lengths, ("; " + "; ".join(misses)) if misses else ""))
    check("scan coverage", on_chains == len(scan_flops) and scan_flops,
          "%d of %d scan flops on chains" % (on_chains, len(scan_flops)))
    plain = [name for name, component in design["components"].items() if re.match(r"DFF", component[0])]
    check("no plain flops", not plain, "%d flops without scan%s" % (len(plain), (": " + " ".join(plain[:3])) if plain else ""))

    # Routing layers
    top = LAYERS.index(args.top_layer)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", setting in LAYERS and LAYERS.index(setting) <= top,
          "MAX_ROUTING_LAYER %s, limit %s" % (setting or "unset", args.top_layer))
    high_layers = sorted(layer for layer in design["supply_layers"] | design["signal_layers"]
                         | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
                         if LAYERS.index(layer) > top)
    check("layers used", not high_layers, "above %s: %s" % (args.top_layer, " ".join(high_layers) or "none"))

    missed = results.count(False)
    print("%s: %d checks, %d missed" % (os.path.basename(args.def_file), len(results), missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
