#!/usr/bin/env python3
"""Pin map of a routed level from its DEF, as reStructuredText tables."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Pin shapes farther than this from every die edge are not edge pins
EDGE_TOLERANCE_UM = 1.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_def(path):
    """Die area, units and the PINS statements of a DEF, without reading its nets."""
    units = None
    die = None
    statements = []
    inside = False
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            buffer.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(buffer))
                buffer = []
        else:
            raise DefError(f"{path}: no PINS section")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before PINS")
    return units, tuple(value / units for value in die), statements


def parse_pin(statement, units):
    """Name, direction, use and the absolute shapes (layer, x1, y1, x2, y2 in um) of one pin."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise DefError(f"unexpected pin statement: {statement[:60]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "DIRECTION":
            pin["direction"] = following
        elif token == "USE":
            pin["use"] = following
        elif token == "SPECIAL":
            pin["special"] = True
        elif token == "LAYER":
            numbers = []
            position = index + 2
            while len(numbers) < 4 and position < len(tokens):
                if re.fullmatch(r"-?\d+", tokens[position]):
                    numbers.append(int(tokens[position]))
                position += 1
            pending.append((following, numbers))
            index = position
            continue
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        raise DefError(f"pin {pin['name']} has shapes but no placement")
    return pin


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    west, south, east, north = die
    distances = {"north": north - y2, "south": y1 - south, "west": x1 - west, "east": east - x2}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def along(shape, edge):
    """Position of a shape's centre along its edge, from the west or south corner."""
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if edge in ("north", "south", "inside") else (y1 + y2) / 2


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_name(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
    return f"{base}[{','.join(str(bit) for bit in reversed(bits))}]"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + (str(cell) if str(cell) != "" else "-"))
    return lines + [""]


def source_line(path, stamp):
    """Where a table came from: the file, its layout stamp and the commit."""
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT,
                          capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    commit = f"commit {head}" + (" with uncommitted changes" if dirty else "")
    text = f"``{path}``"
    if stamp:
        stamp_hash = Path(stamp).read_text().strip()[:12]
        text += f" (layout stamp ``{Path(stamp).name}`` {stamp_hash})"
    return f"{text}, {commit}"


def write_region(document, region, lines):
    """Replace the lines between a region's begin and end comments."""
    path = Path(document)
    text = path.read_text().splitlines()
    begin = [index for index, line in enumerate(text) if line.strip() == f".. begin generated: {region}"]
    end = [index for index, line in enumerate(text) if line.strip() == f".. end generated: {region}"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise DefError(f"{document}: expected one '.. begin generated: {region}' and one "
                       f"'.. end generated: {region}' after it")
    text[begin[0] + 1:end[0]] = [""] + lines + [""]
    path.write_text("\n".join(text) + "\n")


def pin_tables(def_path, stamp=None):
    units, die, statements = read_def(def_path)
    pins = [parse_pin(statement, units) for statement in statements]
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin not in signals]
    if not signals:
        raise DefError(f"{def_path}: no signal pins")

    width = die[2] - die[0]
    height = die[3] - die[1]
    lines = [f"Generated by ``scripts/pin_map.py`` from {source_line(def_path, stamp)}.", ""]
    lines.append(f"The outline is {width:.3f} um wide and {height:.3f} um tall, with its origin at the "
                 f"south-west corner. It has {len(signals)} signal pins and {len(supplies)} supply pins.")
    lines.append("")

    # Edges and layers
    by_edge_layer = defaultdict(list)
    buses = defaultdict(lambda: {"bits": [], "layers": defaultdict(int), "positions": []})
    for pin in signals:
        if not pin["shapes"]:
            raise DefError(f"pin {pin['name']} has no shape")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        layer = shape[0]
        by_edge_layer[(edge, layer)].append((pin, shape))
        base, bit = split_bit(pin["name"])
        bus = buses[(base, pin["direction"].lower(), edge)]
        bus["bits"].append(bit)
        bus["layers"][layer] += 1
        bus["positions"].append(along(shape, edge))

    rows = []
    order = {"north": 0, "east": 1, "south": 2, "west": 3, "inside": 4}
    for (edge, layer), members in sorted(by_edge_layer.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        sizes = sorted({(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for _, shape in members})
        positions = [along(shape, edge) for _, shape in members]
        rows.append([edge, layer, len(members), ", ".join(f"{x:g} x {y:g}" for x, y in sizes),
                     f"{min(positions):.3f} to {max(positions):.3f}"])
    lines += list_table(["edge", "layer", "pins", "shape (um, x by y)", "centres along the edge (um)"], rows)

    # Ports in the order in which they lie along each edge
    rows = []
    for (base, direction, edge), bus in sorted(buses.items(), key=lambda item: (order[item[0][2]], min(item[1]["positions"]))):
        layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(bus["layers"].items()))
        rows.append([f"``{bus_name(base, bus['bits'])}``", direction, edge, layers,
                     f"{min(bus['positions']):.3f}", f"{max(bus['positions']):.3f}"])
    lines += list_table(["port", "dir", "edge", "layers (pins)", "from (um)", "to (um)"], rows, [30, 8, 10, 20, 12, 12])

    # Supply pins
    if supplies:
        rows = []
        for pin in supplies:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            for layer in layers:
                shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
                widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes})
                vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
                centres = sorted(((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2) for shape in shapes)
                pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
                rows.append([pin["name"], layer, len(shapes), "vertical" if vertical else "horizontal",
                             ", ".join(f"{value:g}" for value in widths),
                             ", ".join(f"{value:g}" for value in pitches) or "-",
                             f"{centres[0]:.3f} to {centres[-1]:.3f}"])
        lines += list_table(["net", "layer", "straps", "direction", "width (um)", "pitch (um)", "centres (um)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--stamp", help="layout stage stamp that wrote the DEF")
    parser.add_argument("--doc", help="document whose 'pins' region is rewritten; without it the tables are printed")
    args = parser.parse_args()
    try:
        lines = pin_tables(args.def_file, args.stamp)
        if args.doc:
            write_region(args.doc, "pins", lines)
            print(f"pin_map: wrote the pins region of {args.doc}")
        else:
            print("\n".join(lines))
    except (DefError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
