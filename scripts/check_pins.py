#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("west", "east", "south", "north")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []
        self.edge = None

    def shapes(self):
        result = []
        for status, x, y, orient, rects in self.ports:
            for layer, x1, y1, x2, y2 in rects:
                ax, ay = ORIENTATIONS[orient](x1, y1)
                bx, by = ORIENTATIONS[orient](x2, y2)
                result.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        return result


def parse_pin(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("no pin name")
    pin = Pin(tokens[1])
    port = None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise ValueError("entry ends early")
        words = tokens[index:index + count]
        index += count
        return words

    def take_point():
        words = take(4)
        if words[0] != "(" or words[3] != ")":
            raise ValueError(f"bad point {' '.join(words)}")
        return int(words[1]), int(words[2])

    def current_port():
        nonlocal port
        if port is None:
            port = [None, None, None, None, []]
            pin.ports.append(port)
        return port

    while index < len(tokens):
        if take(1)[0] != "+":
            raise ValueError(f"unexpected {tokens[index - 1]}")
        keyword = take(1)[0]
        if keyword == "NET":
            pin.net = take(1)[0]
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = take(1)[0]
        elif keyword == "USE":
            pin.use = take(1)[0]
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword == "LAYER":
            layer = take(1)[0]
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            x1, y1 = take_point()
            x2, y2 = take_point()
            current_port()[4].append((layer, x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = take_point()
            orient = take(1)[0]
            if orient not in ORIENTATIONS:
                raise ValueError(f"bad orientation {orient}")
            current_port()[:4] = [keyword, x, y, orient]
        else:
            raise ValueError(f"unsupported + {keyword}")

    if not pin.ports:
        raise ValueError("no placement")
    for status, x, y, orient, rects in pin.ports:
        if status is None:
            raise ValueError("port without placement")
        if not rects:
            raise ValueError("port without shapes")
    return pin


def read_def(path):
    units = die = count = None
    entries = []
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                section.append(line)
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                xs = sorted({x for x, y in points})
                ys = sorted({y for x, y in points})
                if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                    raise DefError(f"{path}: DIEAREA is not a rectangle")
                die = (xs[0], ys[0], xs[1], ys[1])
            elif words[0] == "PINS":
                count = int(words[1])
                section = []
        else:
            if section is not None:
                raise DefError(f"{path}: PINS has no END PINS")

    for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", count)):
        if value is None:
            raise DefError(f"{path}: no {name} section")

    pins = {}
    failures = []
    for text in " ".join(section).split(";"):
        if not text.strip():
            continue
        try:
            pin = parse_pin(text)
        except (ValueError, IndexError) as error:
            failures.append(f"{path}: unparsed PINS entry ({error}): {' '.join(text.split())[:120]}")
            continue
        if pin.name in pins:
            failures.append(f"{path}: pin {pin.name} appears twice")
        pins[pin.name] = pin
        entries.append(pin)
    if len(entries) + len(failures) != count:
        failures.append(f"{path}: PINS {count} announced, {len(entries)} entries read")
    return units, die, pins, failures


def classify(pin, die):
    shapes = pin.shapes()
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    touched = [edge for edge, hit in zip(EDGES, (x1 <= die[0], x2 >= die[2], y1 <= die[1], y2 >= die[3])) if hit]
    if len(touched) == 1:
        return touched[0]
    if not touched:
        return "inside"
    return "corner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    args = parser.parse_args()

    try:
        units, die_a, pins_a, failures = read_def(args.def_a)
        units_b, die_b, pins_b, failures_b = read_def(args.def_b)
    except DefError as error:
        print(f"FAIL {error}")
        print("PINS FAIL")
        sys.exit(1)
    failures += failures_b
    if units != units_b:
        print(f"FAIL units differ: {units} in A, {units_b} in B")
        print("PINS FAIL")
        sys.exit(1)

    places = 0
    while 10 ** places % units:
        places += 1

    def um(value):
        return f"{value / units:.{places}f}"

    def point(x, y):
        return f"({um(x)}, {um(y)})"

    # outline
    width_a, height_a = die_a[2] - die_a[0], die_a[3] - die_a[1]
    width_b, height_b = die_b[2] - die_b[0], die_b[3] - die_b[1]
    strip = height_a - height_b
    for label, path, die, pins in (("A", args.def_a, die_a, pins_a), ("B", args.def_b, die_b, pins_b)):
        print(f"{label} {path}: die {um(die[2] - die[0])} x {um(die[3] - die[1])} um "
              f"at {point(die[0], die[1])}, {len(pins)} pins")
    print(f"strip {um(strip)} um")
    if width_a != width_b:
        failures.append(f"die width {um(width_a)} um in A, {um(width_b)} um in B")
    if die_a[:2] != die_b[:2]:
        failures.append(f"die lower-left {point(*die_a[:2])} in A, {point(*die_b[:2])} in B")

    # pin sets
    for name in sorted(set(pins_a) - set(pins_b)):
        failures.append(f"pin {name} is in A only")
    for name in sorted(set(pins_b) - set(pins_a)):
        failures.append(f"pin {name} is in B only")
    common = sorted(set(pins_a) & set(pins_b))

    # edges
    counts = {}
    for label, pins, die in (("A", pins_a, die_a), ("B", pins_b, die_b)):
        counts[label] = {}
        for pin in pins.values():
            pin.edge = classify(pin, die)
            counts[label][pin.edge] = counts[label].get(pin.edge, 0) + 1
            if pin.edge == "corner":
                failures.append(f"pin {pin.name} touches two edges in {label}")
            elif pin.edge == "inside" and pin.use not in ("POWER", "GROUND"):
                failures.append(f"pin {pin.name} lies on no edge in {label}")

    # pins of both revisions
    for name in common:
        pin_a, pin_b = pins_a[name], pins_b[name]
        if pin_a.edge != pin_b.edge:
            failures.append(f"pin {name} is on the {pin_a.edge} edge in A, the {pin_b.edge} edge in B")
            continue
        for field in ("net", "special", "direction", "use"):
            if getattr(pin_a, field) != getattr(pin_b, field):
                failures.append(f"{pin_a.edge} pin {name}: {field} {getattr(pin_a, field)} in A, "
                                f"{getattr(pin_b, field)} in B")
        if pin_a.edge == "inside":
            continue

        shift = strip if pin_a.edge == "north" else 0
        if len(pin_a.ports) != len(pin_b.ports):
            failures.append(f"{pin_a.edge} pin {name}: {len(pin_a.ports)} ports in A, {len(pin_b.ports)} in B")
            continue
        for port_a, port_b in zip(pin_a.ports, pin_b.ports):
            status_a, x_a, y_a, orient_a, rects_a = port_a
            status_b, x_b, y_b, orient_b, rects_b = port_b
            if (status_a, orient_a) != (status_b, orient_b):
                failures.append(f"{pin_a.edge} pin {name}: {status_a} {orient_a} in A, {status_b} {orient_b} in B")
            if [rect[0] for rect in rects_a] != [rect[0] for rect in rects_b]:
                failures.append(f"{pin_a.edge} pin {name}: layer {' '.join(rect[0] for rect in rects_a)} in A, "
                                f"{' '.join(rect[0] for rect in rects_b)} in B")
            elif rects_a != rects_b:
                sizes = [" ".join(f"{um(r[3] - r[1])} x {um(r[4] - r[2])}" for r in rects) for rects in (rects_a, rects_b)]
                failures.append(f"{pin_a.edge} pin {name}: shape {sizes[0]} um in A, {sizes[1]} um in B")
            if x_a != x_b or y_a - shift != y_b:
                expected = f" (expected {point(x_a, y_a - shift)})" if shift else ""
                failures.append(f"{pin_a.edge} pin {name}: position {point(x_a, y_a)} in A, "
                                f"{point(x_b, y_b)} in B{expected}")

    # order along the north edge
    north = [name for name in common if pins_a[name].edge == "north" and pins_b[name].edge == "north"]
    order_a = sorted(north, key=lambda name: pins_a[name].ports[0][1])
    order_b = sorted(north, key=lambda name: pins_b[name].ports[0][1])
    for index, (name_a, name_b) in enumerate(zip(order_a, order_b)):
        if name_a != name_b:
            failures.append(f"north pin {index + 1} from the west is {name_a} in A, {name_b} in B")

    # summary
    columns = list(EDGES) + ["inside"]
    print("     " + "".join(f"{column:>8}" for column in columns))
    for label in ("A", "B"):
        print(f"{label:<5}" + "".join(f"{counts[label].get(column, 0):>8}" for column in columns))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PINS FAIL, {len(failures)} difference{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print("PINS PASS")


if __name__ == "__main__":
    main()
