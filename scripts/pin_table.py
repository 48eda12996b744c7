#!/usr/bin/env python3
import argparse
import re
import sys

from check_pins import DefError, classify, read_def

EDGE_ORDER = ("west", "north", "east", "south")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


def signal_pins(pins, die):
    edges = {edge: [] for edge in EDGE_ORDER}
    supplies = []
    for pin in pins.values():
        edge = classify(pin, die)
        if edge == "inside" and pin.use in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if edge not in edges:
            raise TableError(f"pin {pin.name} lies on {'two edges' if edge == 'corner' else 'no edge'}")
        shapes = pin.shapes()
        if len(shapes) != 1:
            raise TableError(f"pin {pin.name} has {len(shapes)} shapes, the table takes one")
        layer, x1, y1, x2, y2 = shapes[0]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        across = (y1 + y2) / 2 if edge in ("north", "south") else (x1 + x2) / 2
        edges[edge].append({
            "name": pin.name,
            "direction": (pin.direction or "").lower(),
            "layer": layer,
            "size": (x2 - x1, y2 - y1),
            "along": along,
            "across": across,
        })
    return edges, supplies


def bit_of(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


# consecutive bits of one bus, one kind and one pitch make a row
def group_edge(pins):
    rows = []
    for pin in sorted(pins, key=lambda item: item["along"]):
        base, bit = bit_of(pin["name"])
        if rows:
            row = rows[-1]
            last = row["pins"][-1]
            same_kind = all(pin[key] == last[key] for key in ("direction", "layer", "size"))
            _, last_bit = bit_of(last["name"])
            step = pin["along"] - last["along"]
            if (base is not None and base == row["base"] and same_kind
                    and bit - last_bit == row.get("bit_step", bit - last_bit) and abs(bit - last_bit) == 1
                    and step == row.get("pitch", step)):
                row["pins"].append(pin)
                row["bit_step"] = bit - last_bit
                row["pitch"] = step
                continue
        rows.append({"base": base, "pins": [pin]})
    return rows


def edge_lines(edges, units):
    lines = {}
    for edge, pins in edges.items():
        values = {pin["across"] for pin in pins}
        if len(values) > 1:
            raise TableError(f"the {edge} pins lie on {len(values)} lines, the table takes one")
        lines[edge] = values.pop() / units if values else None
    return lines


def describe(edges, units):
    described = {}
    for edge, pins in edges.items():
        described[edge] = []
        for row in group_edge(pins):
            members = row["pins"]
            if len(members) > 1:
                ordered = sorted(members, key=lambda pin: bit_of(pin["name"])[1])
                low, high = ordered[0], ordered[-1]
                name = f"{row['base']}[{bit_of(high['name'])[1]}:{bit_of(low['name'])[1]}]"
                along = f"{low['along'] / units:.3f} to {high['along'] / units:.3f}"
                pitch = f"{abs(row['pitch']) / units:.2f}"
            else:
                low = members[0]
                name = low["name"]
                along = f"{low['along'] / units:.3f}"
                pitch = ""
            width, height = low["size"]
            described[edge].append([f"``{name}``", low["direction"], low["layer"], along, pitch,
                                    f"{width / units:.2f} x {height / units:.2f}"])
    return described


def supply_rows(label, supplies, units):
    rows = []
    for pin in sorted(supplies, key=lambda item: item.name):
        shapes = pin.shapes()
        layers = {shape[0] for shape in shapes}
        sizes = {(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes}
        if len(layers) != 1 or len(sizes) != 1:
            raise TableError(f"supply pin {pin.name} has straps of more than one layer or size")
        width, height = sizes.pop()
        horizontal = width > height
        centres = sorted((shape[2] + shape[4]) / 2 if horizontal else (shape[1] + shape[3]) / 2 for shape in shapes)
        steps = {round(second - first) for first, second in zip(centres, centres[1:])}
        if len(steps) > 1:
            raise TableError(f"supply pin {pin.name} has straps at {len(steps)} different pitches")
        axis = "y" if horizontal else "x"
        pitch = f"{steps.pop() / units:.2f}" if steps else ""
        span = (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes)) if horizontal else \
            (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes))
        rows.append([label, f"``{pin.name}``", layers.pop(), str(len(shapes)),
                     f"{min(width, height) / units:.2f}",
                     f"{axis} = {centres[0] / units:.3f} to {centres[-1] / units:.3f}", pitch,
                     f"{'x' if horizontal else 'y'} = {span[0] / units:.3f} to {span[1] / units:.3f}"])
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def load(path):
    units, die, pins, failures = read_def(path)
    if failures:
        raise TableError("\n".join(failures))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_a", help="DEF of revision A")
    revision_b = parser.add_mutually_exclusive_group()
    revision_b.add_argument("--revb-def", help="DEF of revision B")
    revision_b.add_argument("--revb-cut", type=float, help="die cut of revision B in um, applied to the north pins")
    parser.add_argument("--output", help="file for the tables, stdout by default")
    args = parser.parse_args()

    try:
        units, die_a, pins_a = load(args.def_a)
        edges_a, supplies_a = signal_pins(pins_a, die_a)
        rows_a = describe(edges_a, units)
        lines_a = edge_lines(edges_a, units)
        height_a = (die_a[3] - die_a[1]) / units
        supplies = supply_rows("A", supplies_a, units)

        lines_b = None
        if args.revb_cut is not None:
            if not 0 < args.revb_cut < height_a:
                raise TableError(f"a die cut of {args.revb_cut} um does not fit a die {height_a:.3f} um high")
            lines_b = dict(lines_a, north=lines_a["north"] - args.revb_cut)
        elif args.revb_def:
            units_b, die_b, pins_b = load(args.revb_def)
            if units_b != units:
                raise TableError(f"UNITS {units} in A, {units_b} in B")
            if die_b[:3] != die_a[:3]:
                raise TableError("revision B's die differs from A's other than in height")
            if set(pins_b) != set(pins_a):
                raise TableError(f"pins of only one revision: {' '.join(sorted(set(pins_a) ^ set(pins_b)))}")
            edges_b, supplies_b = signal_pins(pins_b, die_b)
            rows_b = describe(edges_b, units)
            for edge in EDGE_ORDER:
                for row_a, row_b in zip(rows_a[edge] + [[""]], rows_b[edge] + [[""]]):
                    if row_a != row_b:
                        shown = [" ".join(row).replace("``", "") or "no row" for row in (row_a, row_b)]
                        raise TableError(f"{edge} edge: {shown[0]} in A, {shown[1]} in B")
            lines_b = edge_lines(edges_b, units)
            supplies += supply_rows("B", supplies_b, units)
    except (DefError, TableError) as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}", file=sys.stderr)
        print("PIN TABLE FAIL", file=sys.stderr)
        sys.exit(1)

    # tables
    header = ["Pins", "Direction", "Layer", "Centres along the edge (um)", "Pitch (um)", "Size x by y (um)"]
    axis = {"west": "x", "east": "x", "north": "y", "south": "y"}
    parts = []
    for edge in EDGE_ORDER:
        if not rows_a[edge]:
            continue
        line = f"{axis[edge]} = {lines_a[edge]:.3f}"
        if lines_b and lines_b[edge] != lines_a[edge]:
            line = f"{line} (A), {lines_b[edge]:.3f} (B)"
        title = f"{edge.capitalize()} edge, pin centres at {line} um"
        parts.append(list_table(title, header, rows_a[edge], [26, 10, 8, 26, 10, 14]))
    supply_header = ["Revision", "Net", "Layer", "Straps", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"]
    parts.append(list_table("Supply pins", supply_header, supplies))
    text = "\n".join(parts)

    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    counts = ", ".join(f"{edge} {len(edges_a[edge])}" for edge in EDGE_ORDER)
    print(f"pins {counts}, supplies {len(supplies_a)}", file=sys.stderr)


if __name__ == "__main__":
    main()
