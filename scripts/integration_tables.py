#!/usr/bin/env python3
# =============================================================================
# integration_tables.py : pin, power and scan tables for integration
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

EDGES = ("west", "east", "north", "south")

# Pins of one port group more than this far apart along an edge get rows of
# their own, so that a stray pin does not hide inside a wide range.
CLUSTER_GAP_UM = 10.0

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"integration_tables: {message}")


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.dbu = None
        self.width = None
        self.height = None
        self.pins = {}
        self.masters = {}
        self.nets = {}
        self.port_nets = {}
        self.outputs = {}


def parse_pin_line(pin, text, where):
    if text.startswith("+ PORT"):
        pin["ports"].append({"rects": [], "origin": None})
        return pin
    match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
    if match:
        if not pin["ports"]:
            pin["ports"].append({"rects": [], "origin": None})
        layer, *corners = match.groups()
        pin["ports"][-1]["rects"].append((layer, *map(int, corners)))
        return pin
    match = re.match(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$", text)
    if match:
        if match.group(4) != "N":
            fail(f"{where}: pin orientation {match.group(4)} is not handled")
        if not pin["ports"]:
            fail(f"{where}: placement of a pin without shapes")
        pin["ports"][-1]["origin"] = (int(match.group(2)), int(match.group(3)))
        return None
    fail(f"{where}: cannot parse pin line '{text}'")


def read_def(path):
    layout = Layout()
    section = None
    pin = None
    net = None
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            where = f"{path}:{number}"

            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    match = re.match(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", text)
                    if not match:
                        fail(f"{where}: die area is not one rectangle")
                    x0, y0, x1, y1 = map(int, match.groups())
                    layout.width, layout.height = x1 - x0, y1 - y0
                elif re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;$", text):
                    section = text.split()[0]
                continue

            if text == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    layout.masters[fields[1]] = fields[2]
                elif not text.startswith("+"):
                    fail(f"{where}: cannot parse component line '{text}'")

            elif section == "PINS":
                if pin is None:
                    match = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", text)
                    if not match:
                        fail(f"{where}: cannot parse pin line '{text}'")
                    name, _, options = match.groups()
                    direction = re.search(r"\+ DIRECTION (\w+)", options)
                    use = re.search(r"\+ USE (\w+)", options)
                    if not direction:
                        fail(f"{where}: pin {name} has no direction")
                    pin = {
                        "direction": direction.group(1),
                        "use": use.group(1) if use else "SIGNAL",
                        "ports": [],
                    }
                    layout.pins[name] = pin
                else:
                    pin = parse_pin_line(pin, text, where)

            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = layout.nets.setdefault(fields[1], [])
                    text = fields[2] if len(fields) > 2 else ""
                if net is None:
                    continue
                # Connections end at the first option or at the semicolon.
                cut = re.search(r"(^|\s)(\+|;)", text)
                head = text[: cut.start()] if cut else text
                for instance, terminal in CONNECTION.findall(head):
                    net.append((instance, terminal))
                if CONNECTION.sub("", head).strip():
                    fail(f"{where}: cannot parse net connections '{head.strip()}'")
                if cut:
                    net = None

    if layout.dbu is None or layout.width is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for section_name, found in (("PINS", layout.pins), ("COMPONENTS", layout.masters), ("NETS", layout.nets)):
        if not found:
            fail(f"{path}: no {section_name} section")
    for name, connections in layout.nets.items():
        for instance, terminal in connections:
            if instance == "PIN":
                layout.port_nets[terminal] = name
    return layout


def absolute_rects(layout, name):
    scale = layout.dbu
    rects = []
    for port in layout.pins[name]["ports"]:
        if port["origin"] is None:
            fail(f"pin {name} has a port without placement")
        ox, oy = port["origin"]
        for layer, x0, y0, x1, y1 in port["rects"]:
            rects.append((layer, (ox + x0) / scale, (oy + y0) / scale, (ox + x1) / scale, (oy + y1) / scale))
    if not rects:
        fail(f"pin {name} has no shape")
    return rects


# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
def signal_pins(layout):
    width = layout.width / layout.dbu
    height = layout.height / layout.dbu
    pins = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rects = absolute_rects(layout, name)
        if len(rects) != 1:
            fail(f"signal pin {name} has {len(rects)} shapes, one expected")
        layer, x0, y0, x1, y1 = rects[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 0.001:
            fail(f"signal pin {name} does not touch the die edge")
        along = y if edge in ("west", "east") else x
        pins[name] = {"edge": edge, "layer": layer, "along": along, "direction": pin["direction"]}
    return pins


def bus_label(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(f"{base}[{run}]" for run in reversed(runs))


def pin_rows(pins):
    groups = {}
    for name, pin in pins.items():
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault((pin["edge"], base, pin["layer"], pin["direction"]), []).append((pin["along"], bit))

    rows = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort(key=lambda member: member[0])
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= CLUSTER_GAP_UM:
                cluster.append(member)
                continue
            rows.append((EDGES.index(edge), cluster[0][0], edge, bus_label(base, [bit for _, bit in cluster]),
                         direction.lower(), layer, cluster[0][0], cluster[-1][0], len(cluster)))
            if member is not None:
                cluster = [member]
    rows.sort()
    return [row[2:] for row in rows]


def join_rows(pins):
    pairs = [("ring_out_valid", "ring_in_valid")]
    pairs += [(f"ring_out_data[{bit}]", f"ring_in_data[{bit}]") for bit in range(32)]
    pairs += [(f"scan_out[{chain}]", f"scan_in[{chain}]") for chain in range(8)]
    groups = [
        ("ring_out_valid", "ring_in_valid", pairs[:1]),
        ("ring_out_data[31:0]", "ring_in_data[31:0]", pairs[1:33]),
        ("scan_out[6:0]", "scan_in[6:0]", pairs[33:40]),
        ("scan_out[7]", "scan_in[7]", pairs[40:]),
    ]
    rows = []
    for south_label, north_label, members in groups:
        south, north, offsets = [], [], []
        for south_name, north_name in members:
            if south_name not in pins or north_name not in pins:
                fail(f"no pin {south_name} or {north_name} in the layout")
            if pins[south_name]["edge"] != "south" or pins[north_name]["edge"] != "north":
                fail(f"{south_name} is not on the south edge or {north_name} not on the north edge")
            south.append(pins[south_name]["along"])
            north.append(pins[north_name]["along"])
            offsets.append(abs(pins[south_name]["along"] - pins[north_name]["along"]))
        rows.append((south_label, f"{min(south):.3f} to {max(south):.3f}",
                     north_label, f"{min(north):.3f} to {max(north):.3f}", f"{max(offsets):.3f}"))

    # A south pin of the engine above touches the north pin of the engine
    # below at the same x when the two abut.
    north_at = {}
    for name, pin in pins.items():
        if pin["edge"] == "north":
            north_at.setdefault(round(pin["along"], 3), []).append(name)
    clashes = []
    partner = dict(pairs)
    for name, pin in pins.items():
        if pin["edge"] != "south":
            continue
        for other in north_at.get(round(pin["along"], 3), []):
            if partner.get(name) != other:
                clashes.append((name, other, pin["along"]))
    return rows, sorted(clashes, key=lambda clash: clash[2])


# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
def supply_rows(layout):
    height = layout.height / layout.dbu
    rows = []
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, x0, y0, x1, y1 in absolute_rects(layout, name):
            # Each strap also carries short end shapes, and the full one covers them.
            key = (layer, round(x0, 3), round(x1, 3))
            low, high = straps.get(key, (y1, y0))
            straps[key] = (min(low, y0), max(high, y1))
        layers = sorted({layer for layer, _, _ in straps})
        widths = sorted({round(x1 - x0, 3) for _, x0, x1 in straps})
        if len(layers) != 1 or len(widths) != 1:
            fail(f"supply pin {name} has straps on {layers} of widths {widths}")
        centres = sorted((x0 + x1) / 2 for _, x0, x1 in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        full = all(low <= 0.001 and high >= height - 0.001 for low, high in straps.values())
        rows.append({
            "net": name, "layer": layers[0], "width": widths[0], "count": len(centres),
            "pitch": pitches, "centres": centres, "full": full,
        })
    if not rows:
        fail("the layout has no supply pins")
    return rows


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def read_chains(path):
    pattern = re.compile(r"^chain (\d+)\s+flops\s+(\d+)\s+domain (\S+)\s+first (\S+)\s+last (\S+)$")
    chains = {}
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse chain line '{line.strip()}'")
            chain, flops, clock, first, last = match.groups()
            chains[int(chain)] = {"flops": int(flops), "clock": clock, "first": first, "last": last}
    if not chains:
        fail(f"{path}: no chains")
    return chains


def trace_chain(layout, loads, chain):
    # Walk from scan_in through repeaters to the next scan input, then from
    # that flop's QN, until the walk reaches scan_out.
    net = layout.port_nets.get(f"scan_in[{chain}]")
    if net is None:
        fail(f"scan_in[{chain}] has no net in the layout")
    flops, visited, inverters = [], set(), 0
    while True:
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, terminal in loads.get(current, []):
                if instance == "PIN":
                    if terminal == f"scan_out[{chain}]":
                        found.append(("port", None, inverted))
                    continue
                master = layout.masters.get(instance, "")
                if terminal == "SI" and master.startswith("SDF"):
                    found.append(("flop", instance, inverted))
                elif terminal == "A" and REPEATER.match(master):
                    output = layout.outputs.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(master))))
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} has {len(found)} continuations after {where}")
        kind, instance, inverted = found[0]
        inverters += inverted
        if kind == "port":
            return flops, inverters
        if instance in visited:
            fail(f"chain {chain} comes back to {instance}")
        visited.add(instance)
        flops.append(instance)
        net = layout.outputs.get((instance, "QN"))
        if net is None:
            fail(f"scan flop {instance} of chain {chain} has no QN net")


def scan_rows(layout, chains):
    loads = {}
    for name, connections in layout.nets.items():
        for instance, terminal in connections:
            if terminal in ("Y", "QN") and instance != "PIN":
                layout.outputs[(instance, terminal)] = name
            else:
                loads.setdefault(name, []).append((instance, terminal))

    rows = []
    for chain, summary in sorted(chains.items()):
        flops, inverters = trace_chain(layout, loads, chain)
        if len(flops) != summary["flops"] or flops[0] != summary["first"] or flops[-1] != summary["last"]:
            fail(f"chain {chain} has {len(flops)} flops from {flops[0]} to {flops[-1]} in the layout, "
                 f"but the summary gives {summary['flops']} from {summary['first']} to {summary['last']}")
        # Each scan flop drives the link from QN, so it inverts once.
        parity = "inverting" if (len(flops) + inverters) % 2 else "non-inverting"
        rows.append((str(chain), summary["clock"], f"{len(flops):,}", f"scan_in[{chain}]",
                     f"scan_out[{chain}]", str(inverters), parity))
    return rows


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------
def read_power(path, instances_path, limits_path):
    with open_input(path) as file:
        report = json.load(file)
    if not os.path.isfile(limits_path):
        fail(f"missing file {limits_path}")
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)

    figures = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw", "leakage_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: no figures {', '.join(missing)}")

    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ", item["text"])
        if not match:
            fail(f"{path}: cannot parse IR drop '{item['text']}'")
        drops[item["name"][5:]] = tuple(float(value) for value in match.groups())
    if not drops:
        fail(f"{path}: no IR drop items")

    # SRAM power and leakage by instance
    planning = limits.get("power", {}).get("macro_mw", {})
    srams = {"count": 0, "liberty_mw": 0.0, "planning_mw": 0.0, "leakage_mw": 0.0, "internal_mw": 0.0,
             "switching_mw": 0.0}
    with open_input(instances_path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or not {"internal_w", "switching_w", "leakage_w", "total_w"} <= set(header):
            fail(f"{instances_path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                fail(f"{instances_path}:{number}: cannot parse '{line.strip()}'")
            if fields["cell"] not in planning:
                continue
            srams["count"] += 1
            srams["liberty_mw"] += float(fields["total_w"]) * 1e3
            srams["leakage_mw"] += float(fields["leakage_w"]) * 1e3
            srams["internal_mw"] += float(fields["internal_w"]) * 1e3
            srams["switching_mw"] += float(fields["switching_w"]) * 1e3
            srams["planning_mw"] += planning[fields["cell"]]
    if not srams["count"]:
        fail(f"{instances_path}: no rows of {', '.join(planning) or 'any SRAM'}")

    # The SRAM figure must be the Liberty power plus the planning figure, or
    # the note in the table would be wrong.
    if abs(srams["liberty_mw"] + srams["planning_mw"] - figures["macro_power_mw"]) > 0.01:
        fail(f"{path}: SRAM power {figures['macro_power_mw']:.3f} mW is not {srams['liberty_mw']:.3f} mW "
             f"of Liberty power plus {srams['planning_mw']:.3f} mW of planning figures")
    return report, figures, drops, srams


def power_rows(figures, drops, srams):
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    each = srams["planning_mw"] / srams["count"]
    rows = [
        ("Workload power, total", f"{total:.1f} mW", f"{total * 64 / 1000:.2f} W for 64 copies"),
        ("Workload power, standard cells", f"{total - macros:.1f} mW", ""),
        ("Workload power, SRAMs", f"{macros:.1f} mW", f"{srams['count']} SRAMs, the four rows below"),
        ("SRAMs, planning figure", f"{srams['planning_mw']:.1f} mW", f"{each:g} mW each"),
        ("SRAMs, clock pins", f"{srams['internal_mw']:.2f} mW", "typical view, internal power"),
        ("SRAMs, output nets", f"{srams['switching_mw']:.2f} mW", "switching power of the read data"),
        ("SRAMs, leakage", f"{srams['leakage_mw']:.2f} mW", "typical view"),
        ("Leakage, total", f"{figures['leakage_power_mw']:.2f} mW", "included in the workload power"),
    ]
    for rail, (percent, limit, millivolts) in sorted(drops.items()):
        supply = millivolts / percent * 100
        left = limit - percent
        rows.append((f"Static IR drop, {rail}", f"{percent:.2f}% ({millivolts:.2f} mV)",
                     f"{percent / limit * 100:.0f}% of {limit:g}%, leaving {left:.2f}% ({left * supply / 100:.1f} mV)"))
    return rows


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def block(tag, sentence, body):
    return "\n".join([f".. Printed by scripts/integration_tables.py ({tag})", "",
                      textwrap.fill(sentence, 78, break_on_hyphens=False), "", body, ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final/bucket_engine.def")
    parser.add_argument("--chains", default="build/flow/7_scan_stitch.chains")
    parser.add_argument("--report", default="build/signoff/bucket_engine/report.json")
    parser.add_argument("--instances", default="build/signoff/bucket_engine/power/instances.tsv")
    parser.add_argument("--limits", default="signoff/bucket_engine.limits.toml")
    parser.add_argument("--layout-run", required=True, help='for example "the layout built at commit 6b91f85"')
    parser.add_argument("--signoff-run", required=True, help='for example "the whole sign-off run on commit 39c5c3f"')
    arguments = parser.parse_args()
    layout_run = arguments.layout_run
    signoff_run = arguments.signoff_run

    chains = read_chains(arguments.chains)
    report, figures, drops, srams = read_power(arguments.report, arguments.instances, arguments.limits)
    layout = read_def(arguments.def_file)
    pins = signal_pins(layout)

    # Figures of two different layouts must not pass as one.
    checked = report.get("inputs", {}).get(arguments.def_file)
    if checked is None or checked != sha256(arguments.def_file):
        print(f"integration_tables: {arguments.def_file} is not the DEF that {arguments.report} checked, "
              "so the two runs must be named apart", file=sys.stderr)

    blocks = []

    # Pins
    rows = [(edge, ports, direction, layer, f"{low:.3f}", f"{high:.3f}", str(count))
            for edge, ports, direction, layer, low, high, count in pin_rows(pins)]
    blocks.append(block("pins",
        f"The signal pins of {layout_run} are listed by edge in the following table. Positions "
        "are pin centres along the edge, in um from the south-west corner of the block.",
        table(("Edge", "Ports", "Dir", "Layer", "From (um)", "To (um)", "Pins"), rows)))

    joins, clashes = join_rows(pins)
    if clashes:
        south, north, x = clashes[0]
        clash_text = (f"In {layout_run}, {len(clashes)} south pins share their x position with a north "
                      f"pin of another signal (for example {south} and {north}, both at {x:.3f} um).")
    else:
        clash_text = f"In {layout_run}, no south pin shares its x position with a north pin of another signal."
    blocks.append(block("joins",
        "The ports that meet between an engine and the engine south of it are given in the following "
        f"table, with x ranges from {layout_run}.",
        table(("South port, engine above", "x (um)", "North port, engine below", "x (um)",
               "Largest offset (um)"), joins) + "\n\n" + textwrap.fill(clash_text, 78, break_on_hyphens=False)))

    # Supply
    rows = [(row["net"], row["layer"], f"{row['width']:g} um",
             ", ".join(f"{pitch:g}" for pitch in row["pitch"]) + " um", str(row["count"]),
             ", ".join(f"{centre:.2f}" for centre in row["centres"]),
             "full height" if row["full"] else "partial")
            for row in supply_rows(layout)]
    blocks.append(block("supply pins",
        f"The supply pins of {layout_run} are given in the following table, with strap centres in um "
        "from the west edge.",
        table(("Net", "Layer", "Width", "Pitch", "Straps", "Centres (um)", "Length"), rows)))

    blocks.append(block("power",
        f"The power figures of {signoff_run} are given in the following table, at SS in mode func "
        "with the activity of the workload run of the testbench.",
        table(("Figure", "Value", "Note"), power_rows(figures, drops, srams))))

    # Clock arrival
    rows = []
    for clock in ("clk", "ring_clk"):
        values = []
        for corner in ("SS", "FF"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                fail(f"{arguments.report}: no figure {key}")
            values.append(f"{figures[key] * 1000:.0f} ps")
        rows.append((clock, *values))
    blocks.append(block("clock arrival",
        "The mean arrival of each clock at the registers, counted from its clock pin, is given in "
        f"the following table from {signoff_run}.",
        table(("Clock", "SS", "FF"), rows)))

    # Scan
    blocks.append(block("scan chains",
        f"The scan chains of {layout_run} are given in the following table, traced from scan_in to "
        "scan_out through the routed nets.",
        table(("Chain", "Clock", "Flops", "Input", "Output", "Inverters in links", "Parity, in to out"),
              scan_rows(layout, chains))))

    print("\n".join(blocks), end="")


if __name__ == "__main__":
    main()
