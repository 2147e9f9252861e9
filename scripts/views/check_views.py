#!/usr/bin/env python3
"""Agreement of a revision's hand-off views with each other and with the layout"""

import argparse
import bisect
import csv
import fnmatch
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
CHECKS = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")
CORNERS = ("slow", "typ", "fast")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# Liberty

def parse_liberty(path):
    """Groups as dicts: kind, args, attributes (lists of values) and groups."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*([{;]?)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read Liberty near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(6):
            stack.pop()
        elif match.group(4):
            stack[-1]["attributes"].setdefault(match.group(4), []).append(match.group(5).strip('"'))
        elif match.group(3) == "{":
            group = {"kind": match.group(1), "args": [arg.strip().strip('"') for arg in match.group(2).split(",")],
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["attributes"].setdefault(match.group(1), []).append(match.group(2))
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def first(group, key, default=None):
    values = group["attributes"].get(key)
    return values[0] if values else default


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text)]


class Liberty:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        libraries = groups(root, "library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: {len(libraries)} libraries")
        library = libraries[0]
        self.templates = {}
        for template in groups(library, "lu_table_template"):
            variables = [first(template, f"variable_{index}") for index in (1, 2)]
            indexes = [numbers(template["attributes"][f"index_{index}"][0]) if f"index_{index}" in template["attributes"] else None
                       for index in (1, 2)]
            self.templates[template["args"][0]] = list(zip(variables, indexes))
        self.types = {group["args"][0]: (int(first(group, "bit_from")), int(first(group, "bit_to")))
                      for group in groups(library, "type")}
        cells = groups(library, "cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells")
        self.cell = cells[0]["args"][0]
        self.pins = {}
        self.buses = {}
        self.supplies = {group["args"][0] for group in groups(cells[0], "pg_pin")}
        for group in cells[0]["groups"]:
            if group["kind"] == "pin":
                self.pins[group["args"][0]] = group
            elif group["kind"] == "bus":
                self.buses[group["args"][0]] = (self.types.get(first(group, "bus_type")), first(group, "direction"))
                for pin in groups(group, "pin"):
                    pin["attributes"].setdefault("direction", group["attributes"].get("direction", []))
                    self.pins[pin["args"][0]] = pin

    def ports(self):
        return {name: first(pin, "direction") for name, pin in self.pins.items()}

    def lookup(self, table, values):
        """Value of a table at the named variables, by linear interpolation along each index."""
        raw = table["attributes"]["values"][0]
        data = [numbers(row) for row in re.findall(r'"([^"]*)"', raw) or [raw]]
        template = self.templates.get(table["args"][0], [])
        axes = [(variable, index) for variable, index in template if variable and index]
        if not axes:
            return data[0][0]
        points = [values[variable] for variable, _ in axes]
        if len(axes) == 1:
            return interpolate(axes[0][1], data[0], points[0])
        column = [interpolate(axes[1][1], row, points[1]) for row in data]
        return interpolate(axes[0][1], column, points[0])

    def arcs(self, port, clock):
        """Value of each check and delay of the port against the clock, at ideal edges and no outside load."""
        pin = self.pins[port]
        found = {}
        for timing in groups(pin, "timing"):
            if first(timing, "related_pin") != clock:
                continue
            kind = first(timing, "timing_type")
            for table in timing["groups"]:
                edge = "rise" if table["kind"].startswith(("rise", "cell_rise")) else "fall"
                capacitance = float(first(pin, f"{edge}_capacitance", first(pin, "capacitance", 0)))
                values = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
                if kind in CHECKS and table["kind"] in ("rise_constraint", "fall_constraint"):
                    found.setdefault((kind.split("_")[0], edge), []).append(self.lookup(table, values))
                elif kind == "rising_edge" and table["kind"] in ("cell_rise", "cell_fall"):
                    found.setdefault(("delay", edge), []).append(self.lookup(table, values))
        result = {}
        for (kind, edge), numbers_found in found.items():
            if kind == "delay":
                result[("late", edge)] = max(numbers_found)
                result[("early", edge)] = min(numbers_found)
            else:
                result[(kind, edge)] = max(numbers_found)
        return result


def interpolate(index, row, point):
    if len(index) == 1:
        return row[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    share = (point - index[at]) / (index[at + 1] - index[at])
    return row[at] + share * (row[at + 1] - row[at])


# LEF, Verilog, pin order and DEF

def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros")
    name, body = macros[0]
    size = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups())
    pins, supplies, shapes = {}, set(), {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        if use and use.group(1) in SUPPLY_USES:
            supplies.add(pin)
            continue
        pins[pin] = re.search(r"DIRECTION (\w+)", pin_body).group(1).lower()
        layer = None
        for line in pin_body.splitlines():
            if found := re.match(r"\s*LAYER (\S+)", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line):
                shapes.setdefault(pin, []).append((layer, *map(float, found.groups())))
    return name, size, pins, supplies, shapes


def read_verilog_ports(path, top):
    """Ports of the top module, bit by bit, with their directions."""
    text = open(path).read()
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            name = name.lstrip("\\").strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_pins(path):
    with open(path) as table:
        first_line = table.readline()
        if not first_line.startswith("# generated by "):
            raise ValueError(f"{path}: the first line does not name the script that wrote it")
        return first_line, list(csv.DictReader(table))


def read_die(path):
    with open(path, encoding="latin-1") as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                return (values[2] - values[0]) / units, (values[3] - values[1]) / units
    raise ValueError(f"{path}: no DIEAREA")


def buses(ports):
    """Each bus or single port with its width and direction, taken from the bits."""
    found = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        found.setdefault(base, [set(), set()])
        found[base][0].add(bit)
        found[base][1].add(direction)
    return {base: (len(bits), "/".join(sorted(directions))) for base, (bits, directions) in found.items()}


def compare_ports(report, label, reference, ports):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(port for port in set(reference) & set(ports) if reference[port] != ports[port])
    widths = buses(reference)
    other = buses(ports)
    odd_buses = sorted(base for base in set(widths) | set(other) if widths.get(base) != other.get(base))
    good = not (missing or extra or turned or odd_buses)
    detail = f"{len(ports)} ports in {len(other)} names" if good else \
        f"missing {missing[:5]}, extra {extra[:5]}, direction {turned[:5]}, buses {odd_buses[:5]}"
    report.item(f"ports {label}", good, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--model", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "LIBERTY", "PORT_TIMING"),
                        help="a Liberty model and the port timing of the routed block at its mode and corner")
    parser.add_argument("--netlists", nargs="+", required=True, help="netlists; supplies are held to the LEF in those named *_pwr.v")
    parser.add_argument("--pins", required=True, help="pin order built from the layout")
    parser.add_argument("--committed-pins", help="pin order committed in views/")
    parser.add_argument("--ports", default="smp*,res_*,ahb_*,irq,scan_*,rst_*", help="ports whose Liberty timing is compared")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns between the Liberty and the routed block")
    parser.add_argument("--relative", type=float, default=0.01,
                        help="share of the arc between the Liberty and the routed block, where that is more")
    parser.add_argument("--allow", nargs="*", default=[], metavar="MODE:PORTS:CHECK=NS",
                        help="arcs that the model may make more pessimistic than the routed block, by up to NS")
    parser.add_argument("--sdc", nargs="+", required=True, help="the standalone constraints of each mode")
    parser.add_argument("--slacks", nargs="+", required=True, help="pairs of port slack tables: as read, read back")
    parser.add_argument("--spef", nargs="+", required=True, help="SPEF=SCALE for each corner")
    args = parser.parse_args()

    report = Report()
    try:
        check(report, args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.item("views", False, f"cannot be read: {error}")
    print(f"views-check: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


def check(report, args):
    # Read every view
    top, size, lef_ports, lef_supplies, lef_shapes = read_lef(args.lef)
    models = {(mode, corner): (Liberty(path), timing) for mode, corner, path, timing in args.model}
    libraries = [library for library, _ in models.values()]
    print(f"views-check: {top}, {len(lef_ports)} signal pins in the LEF, {len(models)} Liberty models")

    # Hold every view to the LEF's ports
    report.item("names", all(library.cell == top for library in libraries),
                f"LEF macro {top}, Liberty cells {sorted({library.cell for library in libraries})}")
    for (mode, corner), (library, _) in models.items():
        compare_ports(report, f"Liberty {mode} {corner}", lef_ports, library.ports())
        declared = {base: (abs(bits[0] - bits[1]) + 1, direction) for base, (bits, direction) in library.buses.items() if bits}
        derived = {base: (width, direction) for base, (width, direction) in buses(library.ports()).items() if width > 1}
        report.item(f"buses Liberty {mode} {corner}", declared == derived and len(declared) == len(library.buses),
                    f"{len(declared)} bus groups")
        report.item(f"supplies Liberty {mode} {corner}", library.supplies == lef_supplies, f"{sorted(library.supplies)}")
    for path in args.netlists:
        netlist = read_verilog_ports(path, top)
        supplies = {port for port in netlist if port in lef_supplies}
        signals = {port: direction for port, direction in netlist.items() if port not in lef_supplies}
        compare_ports(report, f"netlist {path.split('/')[-1]}", lef_ports, signals)
        if path.endswith("_pwr.v"):
            report.item(f"supplies netlist {path.split('/')[-1]}", supplies == lef_supplies, f"{sorted(supplies)}")
    source, rows = read_pins(args.pins)
    compare_ports(report, "pin order", lef_ports, {row["name"]: row["direction"] for row in rows})

    # Hold the LEF's outline and pins to the layout
    die = read_die(args.def_file)
    report.item("outline", all(abs(a - b) < 0.001 for a, b in zip(size, die)), f"LEF {size[0]} x {size[1]}, DEF {die[0]} x {die[1]} um")
    misplaced = []
    for row in rows:
        shapes = lef_shapes.get(row["name"], [])
        middles = [(layer, (x0 + x1) / 2 if row["edge"] in ("south", "north") else (y0 + y1) / 2) for layer, x0, y0, x1, y1 in shapes]
        if not any(layer == row["layer"] and abs(middle - float(row["offset_um"])) < 0.001 for layer, middle in middles):
            misplaced.append(row["name"])
    report.item("pin places", not misplaced, f"{len(rows)} pins on the LEF's layer and offset" if not misplaced else f"{misplaced[:5]}")
    if args.committed_pins:
        try:
            _, committed = read_pins(args.committed_pins)
            report.item("pin order committed", committed == rows,
                        f"{args.committed_pins} {'equals' if committed == rows else 'differs from'} the one built")
        except OSError:
            report.item("pin order committed", False, f"{args.committed_pins} is not committed")

    # Hold each model's port timing to the routed block's at its mode and corner
    patterns = args.ports.split(",")
    allowances = []
    for entry in args.allow:
        where, limit = entry.rsplit("=", 1)
        mode, ports, check = where.split(":")
        allowances.append((mode, ports, check, float(limit)))
    for (mode, corner), (library, timing) in models.items():
        allowed = [(ports, check, limit) for allowed_mode, ports, check, limit in allowances if allowed_mode == mode]
        compare_timing(report, f"{mode} {corner}", library, timing, patterns, args.tolerance, args.relative, allowed)

    # Order the corners' clock to output in each mode
    for mode in dict.fromkeys(mode for mode, _ in models):
        ordered_libraries = [models[(mode, corner)][0] for corner in CORNERS if (mode, corner) in models]
        if len(ordered_libraries) != len(CORNERS):
            report.item(f"corners {mode}", False, f"models of {[corner for corner in CORNERS if (mode, corner) in models]} only")
            continue
        order_corners(report, mode, lef_ports, ordered_libraries)

    # Standalone constraints
    for path in args.sdc:
        text = open(path).read()
        bad = [line.strip() for line in text.splitlines() if re.match(r"\s*source\b", line) or "/opt/signoff" in line
               or "at_mean_arrival" in line or " -library " in line]
        report.item(f"standalone {path.split('/')[-1]}", not bad and "create_clock" in text,
                    "sources nothing and names no corner's library" if not bad else f"{bad[:3]}")
    pairs = args.slacks
    if len(pairs) % 2:
        raise ValueError("--slacks takes pairs")
    for original, readback in zip(pairs[::2], pairs[1::2]):
        tables = []
        for path in (original, readback):
            with open(path) as table:
                tables.append({row["port"]: row for row in csv.DictReader(table)})
        differing = []
        for port, row in tables[0].items():
            other = tables[1].get(port)
            for key in ("setup", "hold"):
                if other is None or not same_slack(row[key], other[key]):
                    differing.append(f"{port} {key}")
        report.item(f"read back {readback.split('/')[-1]}", len(tables[0]) > 0 and not differing,
                    f"{len(tables[0])} port slacks within 1 ps" if not differing else f"{differing[:5]}")

    # Corner parasitics
    for entry in args.spef:
        path, scale = entry.rsplit("=", 1)
        with open(path, encoding="latin-1") as spef:
            head = spef.read(4096)
        unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
        report.item(f"parasitics {path.split('/')[-1]}", bool(unit) and abs(float(unit.group(1)) - float(scale)) < 1e-9,
                    f"C_UNIT {unit.group(1) if unit else 'missing'} PF, {scale} asked")


def compare_timing(report, label, library, path, patterns, tolerance, relative, allowed):
    with open(path) as table:
        reference = [row for row in csv.DictReader(table)
                     if any(fnmatch.fnmatchcase(row["port"], pattern) for pattern in patterns)]
    measured = {}
    for row in reference:
        measured.setdefault((row["port"], row["clock"]), {})[(row["check"], row["edge"])] = float(row["value"])

    # Compare every measured value with the model's arc, and look for arcs of a kind that the block does not time
    compared, off, lacking, extra, pessimistic = 0, [], [], [], []
    worst = 0.0
    for (port, clock), values in measured.items():
        arcs = library.arcs(port, clock) if port in library.pins else {}
        for (check, edge), value in values.items():
            if (check, edge) not in arcs:
                lacking.append(f"{port} {clock} {check} {edge}")
                continue
            difference = arcs[(check, edge)] - value
            compared += 1
            if abs(difference) <= max(tolerance, relative * abs(value)):
                worst = max(worst, abs(difference))
                continue

            # Accept a known excess of the writer only where it makes the model more pessimistic
            excess = -difference if check == "early" else difference
            limits = [limit for ports, kind, limit in allowed if kind == check and fnmatch.fnmatchcase(port, ports)]
            if limits and 0 < excess <= max(limits):
                pessimistic.append((excess, f"{port} {check} {edge} {excess * 1000:.1f} ps"))
            else:
                off.append(f"{port} {check} {edge} {arcs[(check, edge)]:.4f} against {value:.4f}")
        extra += [f"{port} {clock} {check} {edge}" for check, edge in arcs if (check, edge) not in values]
    for port, pin in library.pins.items():
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        for timing in groups(pin, "timing"):
            clock = first(timing, "related_pin")
            if first(timing, "timing_type") in CHECKS + ("rising_edge",) and (port, clock) not in measured:
                extra.append(f"{port} {clock} {first(timing, 'timing_type')}")

    covered = {pattern: sum(1 for row in reference if fnmatch.fnmatchcase(row["port"], pattern)) for pattern in patterns}
    report.item(f"timing coverage {label}", compared > 0 and all(covered.values()) and not lacking and not extra,
                f"{compared} arcs compared, " + ", ".join(f"{pattern} {count}" for pattern, count in covered.items())
                + (f", no arc for {lacking[:5]}" if lacking else "") + (f", arcs the block does not time {extra[:5]}" if extra else ""))
    pessimistic = [text for _, text in sorted(pessimistic, reverse=True)]
    allowance = f", {len(pessimistic)} more pessimistic within their allowance: {pessimistic[:3]}" if pessimistic else ""
    report.item(f"timing {label}", compared > 0 and not off,
                f"worst {worst * 1000:.2f} ps from the routed block, within {tolerance * 1000:.1f} ps or "
                f"{relative * 100:.0f}%{allowance}" if not off
                else f"{len(off)} arcs off by more than {tolerance * 1000:.1f} ps and {relative * 100:.0f}%: {off[:3]}")


def order_corners(report, mode, lef_ports, libraries):
    typical = libraries[1]
    unordered = []
    ordered = 0
    for port in (port for port, direction in lef_ports.items() if direction == "output"):
        for clock in {first(timing, "related_pin") for timing in groups(typical.pins[port], "timing")}:
            values = [library.arcs(port, clock) if port in library.pins else {} for library in libraries]
            for key in values[1]:
                if key[0] != "late":
                    continue
                ordered += 1
                if not all(key in value for value in values) or not values[0][key] > values[1][key] > values[2][key]:
                    unordered.append(f"{port} {key[1]}")
    report.item(f"corners {mode}", ordered > 0 and not unordered,
                f"clock to output slow > typical > fast on {ordered} arcs" if not unordered else f"out of order: {unordered[:5]}")


def same_slack(one, other):
    if one == other:
        return True
    try:
        return abs(float(one) - float(other)) <= 0.001
    except ValueError:
        return one == other


if __name__ == "__main__":
    main()
