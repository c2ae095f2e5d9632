#!/usr/bin/env python3
# =============================================================================
# check_lef.py : hand-off abstract against the final DEF
# =============================================================================

import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}

# Orientation of a DEF pin, as a map of its shape's corner
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# -----------------------------------------------------------------------------
# DEF: outline, pins and the supply straps on the grid layer
# -----------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    pins = {}
    straps = {net: [] for net in SUPPLY_NETS}
    section = None
    pin = None
    shapes = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = rect(*numbers)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue

            if words[:2] == ["END", section]:
                if section == "PINS" and pin is not None:
                    pins[pin["name"]] = pin
                    pin = None
                section = None
                continue

            if section == "PINS":
                if words[0] == "-":
                    if pin is not None:
                        pins[pin["name"]] = pin
                    pin = {"name": words[1], "shapes": [], "placed": []}
                    shapes = []
                if pin is None:
                    raise ValueError(f"a PINS line outside a pin: {line.strip()}")
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    pin["use"] = match.group(1)
                if "+ PORT" in line:
                    shapes = []
                    pin["placed"].append(shapes)
                match = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    if not pin["placed"]:
                        shapes = []
                        pin["placed"].append(shapes)
                    shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orient not in ORIENT:
                        raise ValueError(f"pin {pin['name']} has orientation {orient}")
                    for layer, (x1, y1, x2, y2) in shapes:
                        a = ORIENT[orient](x1, y1)
                        b = ORIENT[orient](x2, y2)
                        pin["shapes"].append((layer, rect(a[0] + x, a[1] + y, b[0] + x, b[1] + y)))
                continue

            if section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)", line)
                if match and match.group(1) == SUPPLY_LAYER and net in straps:
                    width = int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if x1 == x2:
                        straps[net].append(rect(x1 - half, y1, x2 + half, y2))
                    else:
                        straps[net].append(rect(x1, y1 - half, x2, y2 + half))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    if not pins:
        raise ValueError("no PINS section")
    for name, pin in pins.items():
        if len(pin["shapes"]) != sum(len(port) for port in pin["placed"]):
            raise ValueError(f"pin {name} has shapes without a placement")
    return units, die, pins, straps


# -----------------------------------------------------------------------------
# LEF: the macro, its pins and obstructions
# -----------------------------------------------------------------------------
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY", "SITE",
               "NAMESCASESENSITIVE", "SHAPE", "MASK", "PROPERTY"}


def read_lef(path, units):
    macro = None
    state = []
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.replace(";", " ;").split()
            key = words[0]
            where = state[-1] if state else None

            if key == "UNITS" and where is None:
                state.append("UNITS")
            elif where == "UNITS":
                if key == "DATABASE":
                    if float(words[2]) <= 0:
                        raise ValueError(f"line {number}: database units {words[2]}")
                elif key == "END":
                    state.pop()
                else:
                    raise ValueError(f"line {number} is not read: {text}")
            elif key == "MACRO" and where is None:
                if macro is not None:
                    raise ValueError(f"line {number}: a second macro {words[1]}")
                macro = {"name": words[1], "pins": {}, "obs": {}, "class": None,
                         "size": None, "origin": (0.0, 0.0)}
                state.append("MACRO")
            elif where == "MACRO":
                if key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = {"name": words[1], "shapes": [], "direction": None, "use": "SIGNAL"}
                    macro["pins"][pin["name"]] = pin
                    state.append("PIN")
                elif key == "OBS":
                    layer = None
                    state.append("OBS")
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    state.pop()
                elif key not in LEF_SKIPPED:
                    raise ValueError(f"line {number} is not read: {text}")
            elif where == "PIN":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    layer = None
                    state.append("PORT")
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    state.pop()
                elif key.startswith("ANTENNA") or key in LEF_SKIPPED:
                    pass
                else:
                    raise ValueError(f"line {number} is not read: {text}")
            elif where in ("PORT", "OBS"):
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        raise ValueError(f"line {number}: RECT before LAYER")
                    values = [round(float(word) * units) for word in words[1:5]]
                    shape = rect(*values)
                    if where == "PORT":
                        pin["shapes"].append((layer, shape))
                    else:
                        macro["obs"].setdefault(layer, []).append(shape)
                elif key == "END":
                    state.pop()
                else:
                    raise ValueError(f"line {number} is not read: {text}")
            elif key in LEF_SKIPPED and where is None:
                pass
            elif key == "END" and words[1:2] == ["LIBRARY"] and where is None:
                pass
            else:
                raise ValueError(f"line {number} is not read: {text}")
    if state:
        raise ValueError(f"the file ends inside {state[-1]}")
    if macro is None:
        raise ValueError("no MACRO")
    return macro


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def covered_area(shapes, die):
    xs = sorted({value for shape in shapes for value in (shape[0], shape[2])} | {die[0], die[2]})
    ys = sorted({value for shape in shapes for value in (shape[1], shape[3])} | {die[1], die[3]})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        if x1 < die[0] or x2 > die[2]:
            continue
        for y1, y2 in zip(ys, ys[1:]):
            if y1 < die[1] or y2 > die[3]:
                continue
            if any(s[0] <= x1 and x2 <= s[2] and s[1] <= y1 and y2 <= s[3] for s in shapes):
                area += (x2 - x1) * (y2 - y1)
    return area


def edge_of(shape, die):
    edges = []
    if shape[0] == die[0]:
        edges.append("west")
    if shape[2] == die[2]:
        edges.append("east")
    if shape[1] == die[1]:
        edges.append("south")
    if shape[3] == die[3]:
        edges.append("north")
    return "+".join(edges) if edges else "inside"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef.py HANDOFF.lef FINAL.def")
    lef_file, def_file = sys.argv[1:]

    try:
        units, die, def_pins, straps = read_def(def_file)
    except (OSError, ValueError) as error:
        fail(f"{def_file}: {error}")
        return 1
    try:
        macro = read_lef(lef_file, units)
    except (OSError, ValueError) as error:
        fail(f"{lef_file}: {error}")
        return 1

    def um(value):
        return value / units

    # Size and class
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    if size is None:
        fail("the macro has no SIZE")
    elif (round(size[0] * units), round(size[1] * units)) != (width, height):
        fail(f"SIZE {size[0]:g} BY {size[1]:g} differs from the DEF die {um(width):g} by {um(height):g}")
    if die[:2] != (0, 0) or macro["origin"] != (0.0, 0.0):
        fail(f"the die starts at ({um(die[0]):g}, {um(die[1]):g}) and the macro origin is {macro['origin']}, not both at 0")
    if macro["class"] != "BLOCK":
        fail(f"the macro is of class {macro['class']}, not BLOCK")
    if size is not None:
        print(f"Size: die {um(width):g} x {um(height):g} um in the DEF, SIZE {size[0]:g} x {size[1]:g} um "
              f"in the LEF, class {macro['class']}")

    # Pin names
    lef_names = set(macro["pins"])
    def_names = set(def_pins)
    for name in sorted(def_names - lef_names):
        fail(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_names - def_names):
        fail(f"pin {name} of the LEF is not in the DEF")

    # Signal pins: direction, layer, shape and edge
    edges = {}
    compared = 0
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if def_pin.get("use", "SIGNAL") in SUPPLY_NETS.values():
            continue
        if lef_pin["direction"] != def_pin.get("direction"):
            fail(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin.get('direction')} in the DEF")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            fail(f"pin {name}: LEF shapes {describe(lef_shapes, um)} differ from DEF shapes {describe(def_shapes, um)}")
        lef_edges = {edge_of(shape, die) for _, shape in lef_shapes}
        def_edges = {edge_of(shape, die) for _, shape in def_shapes}
        if lef_edges != def_edges:
            fail(f"pin {name} is on the {'/'.join(sorted(lef_edges))} edge in the LEF, "
                 f"the {'/'.join(sorted(def_edges))} edge in the DEF")
        if "inside" in lef_edges:
            fail(f"pin {name} has a shape that touches no edge")
        for layer, _ in lef_shapes:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} has a shape on {layer}, outside the signal layers")
        key = (" ".join(sorted(lef_edges)), " ".join(sorted({layer for layer, _ in lef_shapes})))
        edges.setdefault(key, []).append(name)
        compared += 1
    print(f"Signal pins: {compared} compared with the DEF, shape for shape")
    for (edge, layers), names in sorted(edges.items()):
        print(f"  {edge:6s} {layers:4s} {len(names):4d}  {summary(names)}")

    # Supply pins: on the grid layer, strap for strap
    for net, use in SUPPLY_NETS.items():
        lef_pin = macro["pins"].get(net)
        if lef_pin is None:
            continue
        if lef_pin["use"] != use:
            fail(f"pin {net} has USE {lef_pin['use']}, not {use}")
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"pin {net} has shapes on {' '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
        if net in def_pins and sorted(lef_pin["shapes"]) != sorted(def_pins[net]["shapes"]):
            fail(f"pin {net}: LEF shapes differ from the DEF pin")
        grid = straps[net]
        if not grid:
            fail(f"the DEF has no {SUPPLY_LAYER} strap of {net}")
        shapes = [shape for layer, shape in lef_pin["shapes"] if layer == SUPPLY_LAYER]
        missing = [strap for strap in grid if not any(contains(shape, strap) for shape in shapes)]
        stray = [shape for shape in shapes if not any(contains(strap, shape) for strap in grid)]
        for strap in missing:
            fail(f"{net} strap at x = {um((strap[0] + strap[2]) / 2):g} um has no pin shape in the LEF")
        for shape in stray:
            fail(f"{net} pin shape {describe([(SUPPLY_LAYER, shape)], um)} lies on no {SUPPLY_LAYER} strap of the DEF")
        full = sum(1 for strap in grid if strap[1] <= die[1] and strap[3] >= die[3])
        print(f"Supply {net}: {len(shapes)} shapes on {SUPPLY_LAYER}, over {len(grid)} straps of the DEF, "
              f"{full} of them the full height")

    # Obstructions
    die_area = width * height
    for layer in SIGNAL_LAYERS:
        shapes = macro["obs"].get(layer, [])
        share = 100.0 * covered_area(shapes, die) / die_area
        if share < 100.0:
            fail(f"the {layer} obstruction covers {share:.1f}% of the outline")
    for layer, shapes in sorted(macro["obs"].items()):
        for shape in shapes:
            if shape[0] < die[0] or shape[1] < die[1] or shape[2] > die[2] or shape[3] > die[3]:
                fail(f"an obstruction on {layer} reaches outside the outline")
    print(f"Obstructions: {' '.join(sorted(macro['obs']))}; each of {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} "
          f"must cover the whole outline")

    if failures:
        print(f"LEF check: FAIL, {len(failures)} misses")
        return 1
    print("LEF check: PASS")
    return 0


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def describe(shapes, um):
    return ", ".join(f"{layer} ({um(s[0]):g} {um(s[1]):g}) ({um(s[2]):g} {um(s[3]):g})" for layer, s in shapes) or "none"


def summary(names):
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).append(name)
    return " ".join(f"{stem}x{len(members)}" if len(members) > 1 else stem for stem, members in sorted(groups.items()))


if __name__ == "__main__":
    sys.exit(main())
