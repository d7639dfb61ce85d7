#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/check_views.py [VIEWS] [--design design.json] [--floorplan flow/floorplan.tcl]
#   VIEWS defaults to build/views, as written by 'make views'

import argparse
import json
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]
NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


def above_m7(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if match:
        return int(match[2]) > (7 if match[1] == "M" else 6)
    return layer.lower() == "pad"


def read_lines(path):
    with open(path) as file:
        return file.read().splitlines()


def expand(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# LEF abstract

def parse_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    state = ["top"]
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = state[-1]
        if where == "top":
            if re.fullmatch(r"VERSION \S+ ;|BUSBITCHARS \"\[\]\" ;|DIVIDERCHAR \"/\" ;", text):
                continue
            if text == "UNITS":
                state.append("units")
                continue
            if re.fullmatch(r"MACRO \S+", text) and macro["name"] is None:
                macro["name"] = words[1]
                state.append("macro")
                continue
            if text == "END LIBRARY":
                state.append("end")
                continue
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", text):
                continue
            if text == "END UNITS":
                state.pop()
                continue
        elif where == "macro":
            if re.fullmatch(r"(FOREIGN \S+( \S+ \S+)?|CLASS BLOCK|ORIGIN \S+ \S+|SYMMETRY [XY ]*|SITE \S+) ;", text):
                continue
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text)
            if match:
                macro["size"] = (float(match[1]), float(match[2]))
                continue
            if re.fullmatch(r"PIN \S+", text):
                if words[1] in macro["pins"]:
                    raise ParseError(f"{path}:{number}: pin {words[1]} given twice")
                pin = {"direction": None, "use": None, "layers": {}, "ports": 0}
                macro["pins"][words[1]] = pin
                state.append("pin")
                continue
            if text == "OBS":
                shapes = macro["obs"]
                layer = None
                state.append("shapes")
                continue
            if text == f"END {macro['name']}":
                state.pop()
                continue
        elif where == "pin":
            match = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", text)
            if match:
                pin[match[1].lower()] = match[2].lower()
                continue
            if re.fullmatch(r"SHAPE \S+ ;|ANTENNA\S+ .* ;", text):
                continue
            if text == "PORT":
                pin["ports"] += 1
                shapes = pin["layers"]
                layer = None
                state.append("shapes")
                continue
            if text == f"END {list(macro['pins'])[-1]}":
                state.pop()
                continue
        elif where == "shapes":
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            if match:
                layer = match[1]
                shapes.setdefault(layer, 0)
                continue
            if re.fullmatch(rf"(RECT( MASK \d+)?( {NUMBER}){{4}}|POLYGON( MASK \d+)?( {NUMBER}){{6,}}) ;", text) and layer:
                shapes[layer] += 1
                continue
            if text == "END":
                state.pop()
                continue
        raise ParseError(f"{path}:{number}: unparsed line '{text}'")
    if state != ["top", "end"]:
        raise ParseError(f"{path} ends inside {state[-1]}")
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path} has no MACRO with a SIZE")
    if not macro["pins"]:
        raise ParseError(f"{path}: MACRO {macro['name']} has no pins")
    for name, pin in macro["pins"].items():
        if pin["direction"] is None or pin["use"] is None:
            raise ParseError(f"{path}: pin {name} has no DIRECTION or USE")
        if not pin["ports"] or not sum(pin["layers"].values()):
            raise ParseError(f"{path}: pin {name} has no shape")
    if not sum(macro["obs"].values()):
        raise ParseError(f"{path}: MACRO {macro['name']} has no obstruction")
    return macro


# Liberty model, read as groups and attributes

def liberty_tree(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    for number, line in enumerate(read_lines(path), 1):
        text = (pending + " " + line.strip()).strip() if pending else line.strip()
        if text.endswith("\\"):
            pending = text[:-1]
            continue
        pending = ""
        if not text:
            continue
        match = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
        if match:
            group = {"kind": match[1], "name": match[2], "attributes": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if text == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}:{number}: '}}' closes no group")
            stack.pop()
            continue
        # the writer leaves the semicolon off some simple attributes (area)
        match = re.fullmatch(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\"\s]+)\s*;?", text)
        if match:
            stack[-1]["attributes"][match[1]] = match[2].strip('"')
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", text)
        if match:
            stack[-1]["attributes"].setdefault(match[1], match[2])
            continue
        raise ParseError(f"{path}:{number}: unparsed line '{text}'")
    if pending or len(stack) != 1:
        raise ParseError(f"{path} ends inside a group")
    return root


def parse_liberty(path, top):
    root = liberty_tree(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            try:
                types[group["name"]] = (int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"]))
            except (KeyError, ValueError):
                raise ParseError(f"{path}:{group['line']}: type {group['name']} has no bit_from and bit_to")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [top]:
        raise ParseError(f"{path} holds cells {' '.join(cell['name'] for cell in cells) or 'none'}, not {top} alone")
    pins = {}
    clocks = set()
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            members = [group]
            bits = [group["name"]]
            default = None
        elif group["kind"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ParseError(f"{path}:{group['line']}: bus {group['name']} has no known bus_type")
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            bits = expand(group["name"], *types[bus_type])
            default = group["attributes"].get("direction")
            if not members and default is None:
                raise ParseError(f"{path}:{group['line']}: bus {group['name']} is empty")
        else:
            continue
        for member in members:
            if member["name"] not in bits:
                raise ParseError(f"{path}:{member['line']}: pin {member['name']} lies outside its bus")
        directions = {member["name"]: member["attributes"].get("direction", default) for member in members}
        for bit in bits:
            direction = directions.get(bit, default)
            if direction is None:
                raise ParseError(f"{path}:{group['line']}: {bit} has no direction")
            if bit in pins:
                raise ParseError(f"{path}:{group['line']}: {bit} given twice")
            pins[bit] = direction
        if group["attributes"].get("clock") == "true":
            clocks.add(group["name"])
    if not pins:
        raise ParseError(f"{path}: cell {top} has no pins")
    return {"name": library["name"], "pins": pins, "clocks": clocks}


# top module of the netlist

def parse_netlist(path, top):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{top}\s*\(", line)]
    if len(starts) != 1:
        raise ParseError(f"{path} has {len(starts)} modules {top}, not one")
    header = ""
    index = starts[0]
    while not header.rstrip().endswith(");"):
        if index >= len(lines):
            raise ParseError(f"{path}: the header of {top} does not end")
        header += " " + lines[index].strip()
        index += 1
    match = re.fullmatch(rf"\s*module\s+{top}\s*\((.*)\)\s*;\s*", header)
    if not match:
        raise ParseError(f"{path}:{starts[0] + 1}: unparsed header of {top}")
    names = [name.strip() for name in match[1].split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        raise ParseError(f"{path}:{starts[0] + 1}: unparsed port list of {top}")

    # declarations run up to the first blank line
    declared = {}
    while index < len(lines) and lines[index].strip():
        text = lines[index].strip()
        match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", text)
        if not match:
            raise ParseError(f"{path}:{index + 1}: unparsed line '{text}'")
        declared[match[4]] = (match[1], match[2], match[3])
        index += 1
    if sorted(declared) != sorted(names):
        odd = sorted(set(declared) ^ set(names))
        raise ParseError(f"{path}: ports and declarations of {top} differ in {' '.join(odd[:5])}")
    if not any(re.match(r"\s*endmodule\b", line) for line in lines[index:]):
        raise ParseError(f"{path}: {top} has no endmodule")
    ports = {}
    for name, (direction, high, low) in declared.items():
        for bit in expand(name, int(high), int(low)) if high is not None else [name]:
            ports[bit] = direction
    return ports


# die of the frozen outline

def read_die(path):
    values = {}
    for line in read_lines(path):
        match = re.fullmatch(rf"set (core_width|core_height|margin) ({NUMBER})", line.strip())
        if match:
            values.setdefault(match[1], float(match[2]))
    if len(values) != 3:
        raise ParseError(f"{path} does not set core_width, core_height and margin")
    return (values["core_width"] + 2 * values["margin"], values["core_height"] + 2 * values["margin"])


def compare(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    problems = []
    for label, names in (("missing", missing), ("extra", extra), ("direction differs", turned)):
        if names:
            shown = " ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            problems.append(f"{label}: {shown}")
    return "; ".join(problems)


parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="?", default="build/views")
parser.add_argument("--design", default="design.json")
parser.add_argument("--floorplan", default="flow/floorplan.tcl")
arguments = parser.parse_args()

results = []


def report(check, problem, detail):
    results.append((check, problem))
    status = "FAIL" if problem else "pass"
    print(f"{check:<16} {status:<5} {problem or detail}")


try:
    design = json.load(open(arguments.design))
    top = design["top"]
except (OSError, ValueError, KeyError) as error:
    print(f"check_views: FAIL {arguments.design} gives no top: {error}")
    sys.exit(1)
files = {
    "netlist": os.path.join(arguments.views, f"{top}.v"),
    "lef": os.path.join(arguments.views, f"{top}.lef"),
}
for corner in CORNERS:
    files[f"liberty {corner}"] = os.path.join(arguments.views, f"{top}_{corner}.lib")
print(f"check_views: {arguments.views}, top {top}, design {arguments.design}, die from {arguments.floorplan}")

# each view on its own
views = {}
for check, path in files.items():
    if not os.path.isfile(path):
        report(check, f"{path} not found", "")
        continue
    try:
        if check == "netlist":
            views[check] = parse_netlist(path, top)
            detail = f"{len(views[check])} port bits"
        elif check == "lef":
            views[check] = parse_lef(path)
            if views[check]["name"] != top:
                raise ParseError(f"{path} holds MACRO {views[check]['name']}, not {top}")
            signal = [name for name, pin in views[check]["pins"].items() if pin["use"] in ("signal", "clock")]
            supply = [name for name, pin in views[check]["pins"].items() if pin["use"] in ("power", "ground")]
            if not supply:
                raise ParseError(f"{path} has no supply pin")
            detail = f"{len(signal)} signal pins, supply {' '.join(sorted(supply))}"
        else:
            views[check] = parse_liberty(path, top)
            detail = f"library {views[check]['name']}, {len(views[check]['pins'])} pin bits"
        report(check, "", detail)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        report(check, str(error), "")

# ports against the netlist
netlist = views.get("netlist")
lef = views.get("lef")
supply = {name for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground")} if lef else set()
for check in files:
    if check == "netlist":
        continue
    label = f"ports {check.split()[-1]}"
    if netlist is None or check not in views:
        report(label, "not compared, a view did not parse", "")
        continue
    detail = "bits agree with the netlist in name and direction"
    if check == "lef":
        pins = {name: pin["direction"] for name, pin in views[check]["pins"].items() if pin["use"] in ("signal", "clock")}
    else:
        # write_timing_model turns the supply terminals into plain input pins
        pins = {name: direction for name, direction in views[check]["pins"].items() if name not in supply}
        if len(pins) < len(views[check]["pins"]):
            detail += f", supply {' '.join(sorted(set(views[check]['pins']) - set(pins)))} left out"
    report(label, compare(netlist, pins), f"{len(pins)} {detail}")

# clock and reset ports of design.json
named = [clock.get("port") for clock in design.get("clocks", [])]
resets = [reset.get("port") for reset in [design.get("reset")] + design.get("more_resets", []) if reset]
if netlist is None or not named or None in named + resets:
    report("ports design", "not compared, the netlist did not parse or design.json names no clock or reset port", "")
else:
    problem = "; ".join(f"{name} is no netlist input" for name in named + resets if netlist.get(name) != "input")
    clocks = {corner: views[f"liberty {corner}"]["clocks"] for corner in CORNERS if f"liberty {corner}" in views}
    problem = problem or "; ".join(
        f"liberty {corner} marks clocks {' '.join(sorted(found)) or 'none'}"
        for corner, found in clocks.items() if found != set(named))
    report("ports design", problem, f"clocks {' '.join(named)} and resets {' '.join(resets)} are inputs, clocks as in Liberty")

# abstract size and layers
try:
    die = read_die(arguments.floorplan)
except (OSError, ParseError) as error:
    report("size", str(error), "")
    die = None
if die and lef is None:
    report("size", "not compared, the LEF did not parse", "")
elif die:
    width, height = lef["size"]
    matches = abs(width - die[0]) < 0.0005 and abs(height - die[1]) < 0.0005
    problem = "" if matches else f"LEF SIZE {width:g} BY {height:g} um, die {die[0]:g} x {die[1]:g} um"
    report("size", problem, f"{width:g} x {height:g} um, the frozen die")

if lef is None:
    report("layers", "not checked, the LEF did not parse", "")
else:
    used = {}
    for name, pin in lef["pins"].items():
        for layer in pin["layers"]:
            used.setdefault(layer, set()).add(f"pin {name}")
    for layer in lef["obs"]:
        used.setdefault(layer, set()).add("OBS")
    high = sorted(layer for layer in used if above_m7(layer))
    problem = "; ".join(f"{layer} in {' '.join(sorted(used[layer])[:3])}" for layer in high)
    report("layers", problem, f"nothing above M7; layers {' '.join(sorted(used))}")

failed = [(check, problem) for check, problem in results if problem]
if failed:
    check, problem = failed[0]
    more = f" (and {len(failed) - 1} more checks)" if len(failed) > 1 else ""
    print(f"check_views: FAIL {check}: {problem}{more}")
    sys.exit(1)
print(f"check_views: PASS {len(results)} checks")
