#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys

# the views may be no more optimistic than the sign-off timer and at most this much more pessimistic (ps), as derived
# in Grapefruit-TGE Integration Notes, section Views, with figures compared to their printed rounding
PESSIMISM_BOUND = 15.0
ROUNDING = 0.005

# pin order by edge (Grapefruit-TGE Specification, section Pins)
# the edges, layers and port order are read from the floorplan script
EDGE_ORDER = {"north": "west to east", "west": "north to south"}


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failed += 1
        return passed

    def fail(self, text):
        return self.result(False, text)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# netlist

def read_netlist(path):
    text = open(path).read()
    header = re.search(r"^module\s+tge\s*\(([^;]*)\);", text, re.M)
    if not header:
        raise Unparsed(f"{path}: no module tge")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    end = text.find("endmodule", header.end())
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", text[header.end():end], re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    missing = [name for name in names if name not in declared]
    if missing:
        raise Unparsed(f"{path}: ports without a direction: {' '.join(missing)}")
    return ports


# floorplan pin lists

def read_floorplan(path):
    text = open(path).read()
    edges = []
    for match in re.finditer(r"^set (\w+) \{\}\nforeach pattern \{([^}]*)\} \{", text, re.M):
        edge, patterns = match.group(1), match.group(2).split()
        layer = re.compile(r"place_pin -pin_name \$name -layer (\w+)").search(text, match.end())
        if edge not in EDGE_ORDER or not layer:
            raise Unparsed(f"{path} line {line_of(text, match.start())}: pin list of '{edge}' without a known edge or place_pin layer")
        edges.append((edge, layer.group(1), patterns))
    if sorted(edge for edge, _, _ in edges) != sorted(EDGE_ORDER):
        raise Unparsed(f"{path}: expected the pin lists north and west, found {[edge for edge, _, _ in edges]}")
    return edges


# LEF

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise Unparsed(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    if macro.group(1) != "tge" or not size:
        raise Unparsed(f"{path}: macro {macro.group(1)} without SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            else:
                raise Unparsed(f"{path}: pin {name}: '{line.strip()}'")
        pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1), "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(2), re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split() or [""]
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                obstructions.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
            else:
                raise Unparsed(f"{path}: obstruction '{line.strip()}'")
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructions


# DEF pins of the layout

def read_def_pins(path):
    die = None
    pins = {}
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("PINS"):
                break
        else:
            raise Unparsed(f"{path}: no PINS section")
        name = None
        for line in source:
            words = line.split() or [""]
            if line.startswith("END PINS"):
                break
            if words[0] == "-":
                name = words[1]
                pins[name] = {"relative": [], "shapes": []}
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                if len(numbers) != 4:
                    raise Unparsed(f"{path}: pin {name}: '{line.strip()}'")
                pins[name]["relative"].append((words[2], numbers))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = int(words[3]), int(words[4])
                if words[6] != "N":
                    raise Unparsed(f"{path}: pin {name} has orientation {words[6]}")
                for layer, (left, bottom, right, top) in pins[name]["relative"]:
                    pins[name]["shapes"].append((layer, (x + left, y + bottom, x + right, y + top)))
            elif words[0] != "+":
                raise Unparsed(f"{path}: pin {name}: '{line.strip()}'")
    if die is None:
        raise Unparsed(f"{path}: no DIEAREA")
    return die, pins


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path} line {line_of(text, position)}: unreadable text")
        if not match.group(0).isspace() and not match.group(0).startswith("/*") and match.group(0) != "\\\n":
            tokens.append((match.group(0), position))
        position = match.end()
    tokens.append((None, len(text)))
    index = 0

    def expect(value):
        nonlocal index
        token, where = tokens[index]
        if token != value:
            raise Unparsed(f"{path} line {line_of(text, where)}: expected '{value}', found '{token}'")
        index += 1

    def word():
        nonlocal index
        token, where = tokens[index]
        if token is None or token in "{}();:,":
            raise Unparsed(f"{path} line {line_of(text, where)}: expected a name or value, found '{token}'")
        index += 1
        return token.strip('"')

    def statements(closing):
        nonlocal index
        found = []
        while tokens[index][0] != closing:
            name = word()
            if tokens[index][0] == ":":
                index += 1
                value = word()
                # OpenSTA ends some simple attributes (area) with the line instead of a semicolon
                if tokens[index][0] == ";":
                    index += 1
                elif "\n" not in text[tokens[index - 1][1]:tokens[index][1]]:
                    expect(";")
                found.append((name, value, None))
                continue
            expect("(")
            arguments = []
            while tokens[index][0] != ")":
                arguments.append(word())
                if tokens[index][0] == ",":
                    index += 1
            expect(")")
            if tokens[index][0] == "{":
                index += 1
                found.append((name, arguments, statements("}")))
                expect("}")
            else:
                expect(";")
                found.append((name, arguments, None))
        return found

    tree = statements(None)
    if len(tree) != 1 or tree[0][0] != "library":
        raise Unparsed(f"{path}: not one library group")
    return tree[0]


def attribute(group, name):
    for key, value, children in group[2]:
        if key == name and children is None:
            return value
    return None


def groups(group, name):
    return [child for child in group[2] if child[0] == name and child[2] is not None]


def table_values(group):
    values = attribute(group, "values")
    index = attribute(group, "index_1")
    numbers = [float(value) for value in ",".join(values).split(",")]
    axis = [float(value) for value in index[0].split(",")] if index else None
    return axis, numbers


def liberty_pins(library):
    cells = groups(library, "cell")
    if len(cells) != 1 or cells[0][1] != ["tge"]:
        raise Unparsed(f"library {library[1]}: expected the one cell tge")
    pins = {}
    members = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]
    for pin in members:
        arcs = []
        for timing in groups(pin, "timing"):
            tables = {}
            for key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for table in groups(timing, key):
                    tables[key] = table_values(table)
            arcs.append({"type": attribute(timing, "timing_type"), "related": attribute(timing, "related_pin"), "tables": tables})
        pins[pin[1][0]] = {"direction": attribute(pin, "direction"), "capacitance": float(attribute(pin, "capacitance") or 0), "arcs": arcs}
    return pins


def interpolate(axis, values, x):
    if axis is None:
        return values[0]
    for low in range(len(axis) - 1):
        if x <= axis[low + 1] or low == len(axis) - 2:
            return values[low] + (values[low + 1] - values[low]) * (x - axis[low]) / (axis[low + 1] - axis[low])


# SDC as written by write_sdc

def read_sdc(path, ports):
    lines = []
    pending = ""
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((start, pending + line))
        pending = ""
    constraints = {"clocks": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "input": {}, "output": {},
                   "constant": set(), "bound": {}, "no_hold": set(), "false": set(), "load": {}}

    def port_list(words):
        names = re.findall(r"\[get_ports \{([^}]+)\}\]", words)
        if "[get_ports" in words and not names:
            raise Unparsed(f"{path}: ports in '{words}'")
        for name in names:
            if name not in ports:
                raise Unparsed(f"{path}: {name} is no port of the netlist")
        return names

    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "current_design":
            continue
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period ([\d.]+)", line).group(1))
            constraints["clocks"][name] = {"period": period, "source": port_list(line)}
        elif command == "set_clock_uncertainty":
            side = "setup_uncertainty" if "-setup" in words else "hold_uncertainty"
            constraints[side][words[-1]] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_\w+_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*)(?: -reference_pin \[get_pins \{([^}]+)\}\])? (\[get_ports .*\])$", line)
            if not match:
                raise Unparsed(f"{path} line {number}: '{line}'")
            value, clock, flags, reference, targets = match.groups()
            flags = flags.split()
            if "-clock_fall" in flags:
                raise Unparsed(f"{path} line {number}: a delay against a falling clock edge")
            for name in port_list(targets):
                entry = constraints["input" if command == "set_input_delay" else "output"].setdefault(name, {"clock": clock, "reference": reference})
                if entry["clock"] != clock:
                    raise Unparsed(f"{path} line {number}: {name} has delays against two clocks")
                for side, pick in (("-max", max), ("-min", min)):
                    if side in flags or ("-max" not in flags and "-min" not in flags):
                        entry[side[1:]] = pick(entry.get(side[1:], float(value)), float(value))
        elif command == "set_case_analysis":
            constraints["constant"].update(port_list(line))
        elif command == "set_max_delay":
            if "-from" not in words or "-to" in words or "-through" in words:
                if "[get_ports" in line:
                    raise Unparsed(f"{path} line {number}: '{line}'")
                continue
            if "-ignore_clock_latency" not in words:
                raise Unparsed(f"{path} line {number}: a bound on ports that counts clock latency")
            for name in port_list(line):
                constraints["bound"][name] = float(words[-1])
        elif command == "set_false_path":
            named = port_list(line) if "-from" in words and "-to" not in words and "-through" not in words else []
            if "[get_ports" in line and not named:
                raise Unparsed(f"{path} line {number}: '{line}'")
            constraints["no_hold" if "-hold" in words else "false"].update(named)
            if "-setup" in words:
                raise Unparsed(f"{path} line {number}: '{line}'")
        elif command == "set_load":
            for name in port_list(line):
                constraints["load"][name] = float(words[2])
        elif command in ("set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_max_transition"):
            continue
        else:
            raise Unparsed(f"{path} line {number}: '{line}'")
    return constraints


# reference session figures
def read_reference(path):
    fields = {"input": ("late", "early", "slew", "setup", "hold"), "output": ("late", "early", "setup", "hold"),
              "reference": ("pin", "late", "early"), "capture": ("pin", "late", "early")}
    ports, references, captures = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            names = fields[words[0]]
            values = words[3:] if words[0] in ("input", "output") else words[2:]
            if len(values) != len(names):
                raise ValueError
            entry = {name: value if name == "pin" else None if value == "none" else float(value) for name, value in zip(names, values)}
        except (KeyError, IndexError, ValueError):
            raise Unparsed(f"{path} line {number}: '{line.strip()}'")
        if words[0] in ("input", "output"):
            ports[words[1], words[2]] = entry
        elif words[0] == "reference":
            references[words[1]] = entry
        else:
            captures.setdefault(words[1], []).append(entry)
    return ports, references, captures


def kit_corner(corner):
    path = os.path.join(os.environ["FLOW_HOME"], f"platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_{corner}_nldm_211120.lib.gz")
    with gzip.open(path, "rt") as source:
        head = source.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        raise Unparsed(f"{path}: no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


# checks

def check_manifest(report, views, expected):
    path = os.path.join(views, "MANIFEST.txt")
    listed = {}
    heading = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if number == 1:
            continue
        if words and words[0] in ("commit", "tree", "run", "database") and len(words) >= 2:
            heading[words[0]] = " ".join(words[1:])
        elif len(words) == 3 and words[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            listed[words[0]] = (int(words[1]), words[2])
        else:
            raise Unparsed(f"{path} line {number}: '{line.strip()}'")
    passed = report.result(re.fullmatch(r"[0-9a-f]{40}", heading.get("commit", "")) and heading.get("tree") in ("clean", "modified")
                           and heading.get("run") and re.fullmatch(r"[0-9a-f]{64}", heading.get("database", "")),
                           f"manifest: commit {heading.get('commit')}, tree {heading.get('tree')}, run {heading.get('run')}")
    for name in sorted(set(expected) | set(listed)):
        file = os.path.join(views, name)
        if name not in listed or name not in expected or not os.path.exists(file):
            passed = report.fail(f"manifest: {name} is {'not listed' if name not in listed else 'not a view' if name not in expected else 'missing'}")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        if (os.path.getsize(file), digest.hexdigest()) != listed[name]:
            passed = report.fail(f"manifest: {name} differs from its size or sha256")
    if passed:
        report.result(True, f"manifest: {len(listed)} files, each with its size and sha256")


def check_files(report, views):
    with open(os.path.join(views, "tge.gds"), "rb") as source:
        gds = source.read()
    report.result(gds[:4] == b"\x00\x06\x00\x02" and b"\x00\x08\x06\x06tge\x00" in gds, "gds: a stream with the cell tge")
    with open(os.path.join(views, "tge.spef")) as source:
        head = source.read(4000)
    report.result(re.search(r'^\*DESIGN "tge"', head, re.M) is not None, "spef: parasitics of tge")


def check_lef(report, netlist, floorplan, lef, layout):
    (width, height), pins, obstructions = lef
    die, layout_pins = layout
    report.result((width, height) == die, f"lef: outline {width / 1000} x {height / 1000} um, as the layout's die area")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    missing = sorted(set(netlist) - set(signal), key=dictionary_key)
    extra = sorted(set(signal) - set(netlist), key=dictionary_key)
    wrong = [name for name in netlist if name in signal and signal[name]["direction"] != direction[netlist[name]]]
    for name in missing:
        report.fail(f"lef: port {name} of the netlist has no pin")
    for name in extra:
        report.fail(f"lef: pin {name} is no port of the netlist")
    for name in wrong:
        report.fail(f"lef: pin {name} is {signal[name]['direction']}, the netlist port is {netlist[name]}")
    if not missing and not extra and not wrong:
        report.result(True, f"lef: {len(netlist)} ports of the netlist, each a pin of its direction")

    placed = set()
    for edge, layer, patterns in floorplan:
        order = []
        for pattern in patterns:
            regex = pattern_regex(pattern)
            matched = sorted((name for name in netlist if regex.match(name)), key=dictionary_key)
            if not matched:
                report.fail(f"lef: {edge} pattern {pattern} matches no port")
            order.extend(matched)
        placed.update(order)
        passed = True
        positions = []
        for name in order:
            shapes = signal.get(name, {}).get("shapes", [])
            if len(shapes) != 1:
                passed = report.fail(f"lef: {edge} pin {name} has {len(shapes)} shapes")
                continue
            shape_layer, (left, bottom, right, top) = shapes[0]
            on_edge = top == height and bottom > 0 if edge == "north" else left == 0 and right < width
            inside = 0 <= left < right <= width and 0 <= bottom < top <= height
            if shape_layer != layer or not on_edge or not inside:
                passed = report.fail(f"lef: pin {name} is on {shape_layer} at ({left / 1000}, {bottom / 1000}) ({right / 1000}, {top / 1000}), not on {layer} at the {edge} edge")
            positions.append((name, (left + right) / 2 if edge == "north" else -(bottom + top) / 2))
        for (before, first), (after, second) in zip(positions, positions[1:]):
            if second <= first:
                passed = report.fail(f"lef: {edge} pins {before} and {after} are not in the floorplan's order ({EDGE_ORDER[edge]})")
        if passed:
            report.result(True, f"lef: {len(order)} pins on {layer} at the {edge} edge, {EDGE_ORDER[edge]} in the floorplan's order")
    for name in sorted(set(netlist) - placed, key=dictionary_key):
        report.fail(f"lef: port {name} is in neither pin list of the floorplan")

    supplies = {pin["use"]: name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        shapes = pins.get(name, {}).get("shapes", [])
        layers = sorted({layer for layer, _ in shapes})
        report.result(supplies.get(use) == name and shapes and set(layers) <= {"M8", "M9"},
                      f"lef: supply {name} ({use.lower()}), {len(shapes)} shapes on {' '.join(layers) or 'no layer'}")

    covered = [f"M{level}" for level in range(1, 10) if obstructions.get(f"M{level}")]
    outside = [layer for layer, boxes in obstructions.items() for box in boxes
               if not (0 <= box[0] < box[2] <= width and 0 <= box[1] < box[3] <= height)]
    report.result(len(covered) == 9 and not outside, f"lef: obstructions on {' '.join(covered) or 'no layer'} within the outline")

    moved = []
    for name, pin in pins.items():
        if sorted(pin["shapes"]) != sorted(layout_pins.get(name, {}).get("shapes", [])):
            moved.append(name)
    for name in sorted(set(layout_pins) - set(pins), key=dictionary_key):
        report.fail(f"lef: layout pin {name} is missing")
    for name in sorted(moved, key=dictionary_key):
        report.fail(f"lef: pin {name} differs from the layout's shapes")
    if not moved and set(layout_pins) <= set(pins):
        report.result(True, f"lef: {len(pins)} pins with the layout's shapes")


def check_liberty(report, mode, corner, netlist, clock_ports, views, constraints, handoff, reference, kit):
    label = f"{mode} {corner}"
    voltage, temperature = kit
    ports, references, captures = reference
    pins = {}
    for side, library in views.items():
        name = f"tge_{mode}_{corner}_{side}"
        report.result(library[1] == [name] and float(attribute(library, "nom_voltage") or 0) == voltage
                      and float(attribute(library, "nom_temperature") or 0) == temperature,
                      f"{label}: library {library[1][0]} at {attribute(library, 'nom_voltage')} V and {attribute(library, 'nom_temperature')} C, the kit's {corner}")
        pins[side] = liberty_pins(library)

    def arcs_of(side, name):
        return {(arc["type"], arc["related"]): arc for arc in pins[side].get(name, {}).get("arcs", [])}

    def value(arc, table, load=None):
        return interpolate(*arc["tables"][table], load) if load is not None else arc["tables"][table][1][0]

    def delays(sdc, side, name):
        return {key: item for key, item in sdc[side].get(name, {}).items() if key != "reference"}

    def named(arcs):
        return sorted(f"{kind} {related}" if related else kind for kind, related in arcs)

    differs = [name for name in netlist for side in ("input", "output") if delays(constraints, side, name) != delays(handoff, side, name)]
    for name in differs:
        report.fail(f"{label}: {name} has other port delays than the hand-off constraints")
    if not differs:
        report.result(True, f"{label}: port delays as in the hand-off constraints")

    # expected arcs per port
    sources = {data["source"][0]: clock for clock, data in constraints["clocks"].items()}
    expected = {}
    without = []
    for name in netlist:
        direction = "input" if netlist[name] == "input" else "output"
        delay = constraints[direction].get(name)
        if name in sources:
            expected[name] = {("min_clock_tree_path", None), ("max_clock_tree_path", None)}
        elif name in clock_ports or name in constraints["constant"] or name in constraints["false"]:
            expected[name] = set()
            without.append(name)
        elif delay is None:
            report.fail(f"{label}: {name} has no port delay in {mode}")
            continue
        else:
            source = constraints["clocks"][delay["clock"]]["source"][0]
            if direction == "output":
                expected[name] = {("rising_edge", source)}
            elif name in constraints["bound"] or name in constraints["no_hold"]:
                expected[name] = {("setup_rising", source)}
            else:
                expected[name] = {("setup_rising", source), ("hold_rising", source)}
    for side in pins:
        wrong = [name for name, arcs in expected.items() if set(arcs_of(side, name)) != arcs]
        extra = [name for name in pins[side] if name not in netlist and name not in ("VDD", "VSS")]
        for name in wrong:
            report.fail(f"{label} {side}: {name} has arcs {named(arcs_of(side, name))}, not {named(expected[name])}")
        for name in extra:
            report.fail(f"{label} {side}: pin {name} is no port of the netlist")
        if not wrong and not extra:
            report.result(True, f"{label} {side}: every port has the arcs of its constraints, none on {' '.join(sorted(without, key=dictionary_key)) or 'no port'}")
    same = [name for name in expected if {key: arc for key, arc in arcs_of("late", name).items() if key[0] != "rising_edge"}
            != {key: arc for key, arc in arcs_of("early", name).items() if key[0] != "rising_edge"}]
    report.result(not same, f"{label}: the late and the early view differ in clock-to-output only" + (f", not on {' '.join(same)}" if same else ""))

    # pessimism of each arc, the timer's slack less the slack that the view implies
    margins = {}

    def compare(kind, name, edge, pessimism, text):
        margins.setdefault(kind, []).append(pessimism)
        if not -ROUNDING <= pessimism <= PESSIMISM_BOUND:
            report.fail(f"{label}: {kind} arc of {name} ({edge}) is {'optimistic' if pessimism < 0 else 'pessimistic'} by {abs(pessimism):.3f} ps: {text}")

    for name in sorted(expected, key=dictionary_key):
        for (kind, related), late in arcs_of("late", name).items():
            if kind.endswith("clock_tree_path"):
                continue
            early = arcs_of("early", name)[kind, related]
            clock = sources[related]
            pin = ports[related, "rise"]
            for edge in ("rise", "fall"):
                figures = ports[name, edge]
                if kind == "rising_edge":
                    load = pins["late"][name]["capacitance"] + constraints["load"].get(name, 0.0)
                    at = {side: pin[side] + value(arc, f"cell_{edge}", load) for side, arc in (("late", late), ("early", early))}
                    compare("late clock-to-output", name, edge, at["late"] - figures["late"],
                            f"the view reaches the pin at {at['late']:.3f} ps with {load:.2f} fF, the timer at {figures['late']:.3f} ps")
                    compare("early clock-to-output", name, edge, figures["early"] - at["early"],
                            f"the view reaches the pin at {at['early']:.3f} ps with {load:.2f} fF, the timer at {figures['early']:.3f} ps")
                elif kind == "hold_rising":
                    hold = value(early, f"{edge}_constraint")
                    implied = figures["early"] - pin["late"] - constraints["hold_uncertainty"].get(clock, 0.0) - hold
                    compare("hold", name, edge, figures["hold"] - implied,
                            f"hold {hold:.3f} ps leaves a slack of {implied:.3f} ps, the timer {figures['hold']:.3f} ps")
                elif name in constraints["bound"]:
                    setup = value(late, f"{edge}_constraint")
                    capture = captures[name][0]["early"] - pin["early"] if len(captures.get(name, [])) == 1 else None
                    if capture is None:
                        report.fail(f"{label}: reset {name} reaches {len(captures.get(name, []))} registers, where the check takes one")
                        continue
                    implied = constraints["bound"][name] - figures["late"] - setup - capture
                    compare("reset", name, edge, figures["setup"] - implied,
                            f"setup {setup:.3f} ps with {capture:.3f} ps of clock at {captures[name][0]['pin']} leaves {implied:.3f} ps of the {constraints['bound'][name]:g} ps bound, the timer {figures['setup']:.3f} ps")
                else:
                    setup = value(late, f"{edge}_constraint")
                    implied = constraints["clocks"][clock]["period"] - constraints["setup_uncertainty"].get(clock, 0.0) + pin["early"] - figures["late"] - setup
                    compare("setup", name, edge, figures["setup"] - implied,
                            f"setup {setup:.3f} ps leaves a slack of {implied:.3f} ps, the timer {figures['setup']:.3f} ps")

    # clock-tree arcs at the reference register
    for port, clock in sorted(sources.items()):
        if clock not in references:
            report.fail(f"{label}: clock {clock} has no reference register in the reference session")
            continue
        register = references[clock]
        pin = ports[port, "rise"]
        for side in pins:
            tree = arcs_of(side, port)
            low = value(tree["min_clock_tree_path", None], "cell_rise")
            high = value(tree["max_clock_tree_path", None], "cell_rise")
            early, late = register["early"] - pin["early"], register["late"] - pin["late"]
            report.result(low - ROUNDING <= early and late <= high + ROUNDING,
                          f"{label} {side}: {clock} reaches {register['pin']} {early:.1f} to {late:.1f} ps after its pin, within the tree arcs {low:.1f} to {high:.1f} ps")

    for kind, values in margins.items():
        report.result(min(values) >= -ROUNDING and max(values) <= PESSIMISM_BOUND,
                      f"{label}: {kind} of {len(values)} arcs, {min(values):+.3f} to {max(values):+.3f} ps more pessimistic than the timer (bound {PESSIMISM_BOUND:g})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/tge")
    parser.add_argument("--views")
    parser.add_argument("--work")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    arguments = parser.parse_args()
    views = arguments.views or os.path.join(arguments.build, "views")
    work = arguments.work or os.path.join(arguments.build, "views_check")
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    libraries = [f"tge_{mode}_{corner}_{side}.lib" for mode in modes for corner in corners for side in ("late", "early")]
    expected = ["tge.gds", "tge.lef", "tge.v", "tge.spef"] + [f"tge_{mode}.sdc" for mode in modes] + libraries

    report = Report()

    def attempt(label, step):
        try:
            return step()
        except (Unparsed, OSError, KeyError, ValueError, IndexError, TypeError) as error:
            report.fail(f"{label}: check stopped ({error!r})")

    attempt("manifest", lambda: check_manifest(report, views, expected))
    attempt("files", lambda: check_files(report, views))
    netlist = attempt("netlist", lambda: read_netlist(os.path.join(views, "tge.v")))
    if netlist:
        attempt("lef", lambda: check_lef(report, netlist, read_floorplan(arguments.floorplan), read_lef(os.path.join(views, "tge.lef")),
                                         read_def_pins(os.path.join(arguments.build, "final", "tge.def"))))
        handoff = {mode: attempt(f"{mode} constraints", lambda: read_sdc(os.path.join(views, f"tge_{mode}.sdc"), netlist)) for mode in modes}
        clock_ports = {port for constraints in handoff.values() if constraints for clock in constraints["clocks"].values() for port in clock["source"]}
        for corner in corners:
            for mode in modes:
                if handoff[mode]:
                    attempt(f"{mode} {corner}", lambda: check_liberty(
                        report, mode, corner, netlist, clock_ports,
                        {side: read_liberty(os.path.join(views, f"tge_{mode}_{corner}_{side}.lib")) for side in ("late", "early")},
                        read_sdc(os.path.join(work, f"model_{mode}_{corner}.sdc"), netlist), handoff[mode],
                        read_reference(os.path.join(work, f"reference_{mode}_{corner}.txt")), kit_corner(corner)))

    if report.failed:
        print(f"FAIL check-views: {report.failed} failed")
        return 1
    print("PASS check-views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
