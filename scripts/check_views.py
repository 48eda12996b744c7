#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# DEF
def read_def_pins(def_file):
    die = None
    pins = []
    in_pins = False
    current = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    current = {"name": name.group(1), "direction": "", "shapes": [], "layer": None,
                               "rects": [], "origin": None}
                    pins.append(current)
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction:
                    current["direction"] = direction.group(1).lower()
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    current["rects"].append((layer.group(1), *[int(layer.group(i)) for i in range(2, 6)]))
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    if orient != "N":
                        fail(f"pin {current['name']} has orientation {orient}, which this check does not turn")
                    for layer_name, x0, y0, x1, y1 in current["rects"]:
                        current["shapes"].append((layer_name, x + x0, y + y0, x + x1, y + y1))
                    current["rects"] = []
    if die is None or not pins:
        fail(f"{def_file}: no DIEAREA or no PINS")
    unplaced = [pin["name"] for pin in pins if not pin["shapes"]]
    if unplaced:
        fail(f"{def_file}: pins without a placed shape: {' '.join(unplaced[:5])}")
    return die, pins


def check_lef(args):
    die, pins = read_def_pins(args.def_file)
    size = None
    lef_shapes = set()
    directions = {}
    obstructions = {}
    with open(args.dump) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "size":
                size = (int(fields[1]), int(fields[2]))
            elif fields[0] == "pin":
                name, direction, layer = fields[1:4]
                directions[name] = direction
                lef_shapes.add((name, layer, *map(int, fields[4:8])))
            elif fields[0] == "obs":
                obstructions.setdefault(fields[1], []).append(tuple(map(int, fields[2:6])))
    if size is None:
        fail(f"{args.dump}: the abstract was not read")

    problems = []
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"size {size} differs from the DIEAREA {die}")
    def_shapes = set()
    for pin in pins:
        for shape in pin["shapes"]:
            def_shapes.add((pin["name"], *shape))
        lef_direction = directions.get(pin["name"])
        if lef_direction is None:
            problems.append(f"pin {pin['name']} is missing from the abstract")
        elif lef_direction != pin["direction"]:
            problems.append(f"pin {pin['name']} is {lef_direction} in the abstract and {pin['direction']} in the DEF")
    extra_pins = set(directions) - {pin["name"] for pin in pins}
    for name in sorted(extra_pins):
        problems.append(f"pin {name} is in the abstract only")
    for shape in sorted(def_shapes - lef_shapes)[:10]:
        problems.append(f"DEF shape {shape} has no equal in the abstract")
    for shape in sorted(lef_shapes - def_shapes)[:10]:
        problems.append(f"abstract shape {shape} has no equal in the DEF")
    whole = (0, 0, die[2] - die[0], die[3] - die[1])
    for layer in ("met1", "met2", "met3", "met4"):
        if whole not in obstructions.get(layer, []):
            problems.append(f"no obstruction over the whole block on {layer}")
    for layer in sorted(set(obstructions) - {"met1", "met2", "met3", "met4"}):
        problems.append(f"obstruction on {layer}")
    for name in ("VDD", "VSS"):
        if not any(shape[0] == name and shape[1] == "met5" for shape in lef_shapes):
            problems.append(f"supply pin {name} has no met5 shape")
    if problems:
        for problem in problems:
            print(f"lef: {problem}")
        fail(f"{args.lef}: {len(problems)} mismatches with {args.def_file}")
    print(f"lef: {len(directions)} pins and {len(lef_shapes)} shapes match the DEF; met1 to met4 closed")


# Liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


def read_liberty(lib_file):
    with open(lib_file) as text:
        tokens = [token for token in TOKEN.findall(text.read()) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", "")
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = arguments
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    libraries = root.children("library")
    if not libraries:
        fail(f"{lib_file}: no library group")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def table_value(library, table, variables):
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    template = templates.get(table.name)
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        axis = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        axes.append((variable, numbers(axis)))
    values = numbers(table.attributes["values"])
    if not axes:
        return values[0]
    if len(axes) == 1:
        variable, axis = axes[0]
        return interpolate(axis, values, variables[variable])
    (first, first_axis), (second, second_axis) = axes[:2]
    rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
    column = [interpolate(second_axis, row, variables[second]) for row in rows]
    return interpolate(first_axis, column, variables[first])


def check_liberty(args):
    library = read_liberty(args.lib)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name != "demura":
        fail(f"{args.lib}: expected exactly the cell demura")
    pins = {}
    for pin in cells[0].groups:
        if pin.kind == "pin":
            pins[pin.name] = pin
        for member in pin.children("pin"):
            pins[member.name] = member

    # every clock-related arc of the model: (port, clock, check, edge) -> table
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "clock_to_output_early" if "sdf_cond" in timing.attributes else "clock_to_output_late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_kind in tables.items():
                found = timing.children(table_kind)
                if found:
                    arcs[(name, clock, check, edge)] = found[0]

    tolerance = args.tolerance_ps / 1000.0
    seen = set()
    misses = []
    worst = 0.0
    with open(args.timing) as text:
        rows = list(csv.DictReader(text))
    if not rows:
        fail(f"{args.timing}: no timing rows")
    for row in rows:
        key = (row["port"], row["clock"], row["check"], row["edge"])
        table = arcs.get(key)
        if table is None:
            misses.append(f"{' '.join(key)}: the block has this arc and the Liberty has not")
            continue
        seen.add(key)
        load = float(row["load_pf"]) if row["load_pf"] else 0.0
        # The model's load axis is the driver's whole load, and the wire inside the block is given as
        # the output pin's capacitance, which a top's timer adds to its own load. It is added here too.
        if load:
            pin = pins[row["port"]]
            own = pin.attributes.get(f"{row['edge']}_capacitance", pin.attributes.get("capacitance", "0"))
            load += float(own)
        variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
        model = table_value(library, table, variables)
        block = float(row["value_ns"])
        worst = max(worst, abs(model - block))
        if abs(model - block) > tolerance:
            misses.append(f"{' '.join(key)}: Liberty {model:.4f} ns, block {block:.4f} ns")
    for key in sorted(set(arcs) - seen):
        misses.append(f"{' '.join(key)}: the Liberty has this arc and the block has not")
    if misses:
        for miss in misses[:20]:
            print(f"liberty: {miss}")
        fail(f"{args.lib}: {len(misses)} of {len(arcs)} arcs differ from the block by more than {args.tolerance_ps} ps")
    print(f"liberty: {len(seen)} arcs agree with the block within {args.tolerance_ps} ps "
          f"(largest difference {worst * 1000:.1f} ps)")


# GDS
def check_gds(args):
    import klayout.db as db

    die, _ = read_def_pins(args.def_file)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds}: {error}")
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != ["demura"]:
        fail(f"{args.gds}: top cells {names}, expected demura")
    box = tops[0].dbbox()
    gds_box = tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))
    if gds_box != die:
        fail(f"{args.gds}: bounding box {gds_box} differs from the DIEAREA {die} (nm)")
    print(f"gds: top cell demura, bounding box equals the DIEAREA {die}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
lef = steps.add_parser("lef")
lef.add_argument("lef")
lef.add_argument("dump")
lef.add_argument("def_file")
liberty = steps.add_parser("liberty")
liberty.add_argument("lib")
liberty.add_argument("timing")
liberty.add_argument("--tolerance-ps", type=float, default=30.0)
gds = steps.add_parser("gds")
gds.add_argument("gds")
gds.add_argument("def_file")
arguments = parser.parse_args()
{"lef": check_lef, "liberty": check_liberty, "gds": check_gds}[arguments.step](arguments)
