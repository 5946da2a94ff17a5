#!/usr/bin/env python3
"""Hold the front end's LEF and Liberty views to the figures of its pins."""

import argparse
import re
import sys
from pathlib import Path

SIZE_UM = 600.0
SAMPLE_DELAY_NS = 3.5
CONTROL_SETUP_NS = 3.9
CONTROL_HOLD_NS = 0.0
SUPPLY_MA = 20.0
GRID_UM = 0.005
CORNER_REACH_UM = 40.0
# the macro sits in the core's north-west corner, so its west and north edges lie on tracks
PITCH_UM = {"Metal2": ("x", 0.48), "Metal3": ("y", 0.42)}
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
UNITS = {"time_unit": "1ns", "voltage_unit": "1V", "current_unit": "1uA", "leakage_power_unit": "1pW",
         "pulling_resistance_unit": "1kohm"}
LINK_SIDE = {0: "east", 1: "east", 2: "south", 3: "south"}
ANALOG_SIDES = {"north", "west"}


def link_bits(link):
    return ([f"sample{link}[{bit}]" for bit in range(70)] + [f"error[{link}]"],
            [f"dac{link}[{bit}]" for bit in range(8)] + [f"backchannel[{link}]"])


OUTPUTS = [name for link in range(4) for name in link_bits(link)[0]]
INPUTS = [name for link in range(4) for name in link_bits(link)[1]]
ANALOG = ["ref_clk"] + [f"{name}[{link}]" for name in ("coax", "avdd", "avss") for link in range(4)]


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def all(self, kind):
        return [one for one in self.groups if one.kind == kind]

    def first(self, kind):
        found = self.all(kind)
        return found[0] if found else None


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def peek():
        return stream[index] if index < len(stream) else ("end", None)

    def statement(parent):
        kind, name = take()
        if kind != "word":
            raise ValueError(f"unexpected {name!r} in Liberty")
        if peek() == ("mark", ":"):
            take()
            value = []
            while peek() not in (("mark", ";"), ("mark", "}")):
                value.append(take()[1])
            if peek() == ("mark", ";"):
                take()
            parent.attributes[name] = " ".join(value)
            return
        if take() != ("mark", "("):
            raise ValueError(f"Liberty statement {name} has neither ':' nor '('")
        args = []
        while peek() != ("mark", ")"):
            token = take()
            if token[0] == "word":
                args.append(token[1])
        take()
        if peek() == ("mark", "{"):
            take()
            group = Group(name, args)
            while peek() != ("mark", "}"):
                if peek()[0] == "end":
                    raise ValueError(f"Liberty group {name} ({', '.join(args)}) is not closed")
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if peek() == ("mark", ";"):
                take()
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    while peek()[0] != "end":
        statement(root)
    return root


def numbers(group, table):
    found = group.first(table)
    if found is None:
        return None
    values = found.attributes.get("values")
    text = " ".join(values) if isinstance(values, list) else values or ""
    return [float(one) for one in re.split(r"[\s,]+", text.strip()) if one]


def liberty_pins(cell, types):
    """{bit name: (pin attributes, [timing groups])}, with bus attributes and timing spread over their bits."""
    found = {}
    for pin in cell.all("pin"):
        found[pin.args[0]] = (pin.attributes, pin.all("timing"))
    for bus in cell.all("bus"):
        name, kind = bus.args[0], types.get(bus.attributes.get("bus_type", ""))
        if kind is None:
            raise ValueError(f"bus {name} has no known bus_type")
        high, low = kind
        for bit in range(min(high, low), max(high, low) + 1):
            found[f"{name}[{bit}]"] = (dict(bus.attributes), list(bus.all("timing")))
        for pin in bus.all("pin"):
            match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", pin.args[0])
            if not match:
                raise ValueError(f"pin {pin.args[0]} in bus {name} is not a bit or range")
            first, last = int(match[2]), int(match[3] or match[2])
            for bit in range(min(first, last), max(first, last) + 1):
                attributes, timings = found[f"{name}[{bit}]"]
                found[f"{name}[{bit}]"] = ({**attributes, **pin.attributes}, timings + pin.all("timing"))
    return found


def arcs(timings, kind):
    return [one for one in timings if one.attributes.get("timing_type") == kind and one.attributes.get("related_pin") == "word_clk"]


def check_liberty(path, corner, problems):
    def fail(text):
        problems.append(f"{path.name}: {text}")

    if not path.is_file():
        fail("missing")
        return set()
    try:
        root = parse_liberty(path.read_text())
    except ValueError as error:
        fail(str(error))
        return set()
    library = root.first("library")
    if library is None:
        fail("no library group")
        return set()
    suffix, volts, celsius = CORNERS[corner]
    if not library.args or not library.args[0].endswith(suffix):
        fail(f"library {library.args} is not named for {suffix}")
    for key, unit in UNITS.items():
        if library.attributes.get(key) != unit:
            fail(f"{key} is {library.attributes.get(key)}, not {unit}")
    if library.attributes.get("capacitive_load_unit") != ["1", "pf"]:
        fail(f"capacitive_load_unit is {library.attributes.get('capacitive_load_unit')}, not (1,pf)")
    conditions = library.all("operating_conditions")
    if len(conditions) != 1:
        fail("needs exactly one operating_conditions group")
    else:
        held = conditions[0].attributes
        if abs(float(held.get("voltage", "nan")) - volts) > 1e-6 or abs(float(held.get("temperature", "nan")) - celsius) > 1e-6:
            fail(f"operating conditions {held.get('voltage')} V, {held.get('temperature')} C, not {volts} V, {celsius} C")
        if library.attributes.get("default_operating_conditions") != conditions[0].args[0]:
            fail("default_operating_conditions does not name the operating_conditions group")
    for key, value in (("nom_voltage", volts), ("nom_temperature", celsius)):
        if abs(float(library.attributes.get(key, "nan")) - value) > 1e-6:
            fail(f"{key} is {library.attributes.get(key)}, not {value:g}")

    cells = [one for one in library.all("cell") if one.args == ["coax_frontend"]]
    if len(cells) != 1:
        fail("needs exactly one cell coax_frontend")
        return set()
    cell = cells[0]
    types = {}
    for kind in library.all("type"):
        try:
            types[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        except (KeyError, ValueError):
            fail(f"type {kind.args} lacks bit_from or bit_to")
    try:
        pins = liberty_pins(cell, types)
    except ValueError as error:
        fail(str(error))
        return set()

    clock = pins.get("word_clk")
    if clock is None or clock[0].get("direction") != "output" or clock[0].get("clock") != "true":
        fail("word_clk is not an output clock pin")
    for name in OUTPUTS:
        if name not in pins:
            fail(f"{name} is missing")
            continue
        attributes, timings = pins[name]
        if attributes.get("direction") != "output":
            fail(f"{name} is not an output")
        launch = arcs(timings, "rising_edge")
        if len(launch) != 1:
            fail(f"{name} has {len(launch)} rising_edge arcs from word_clk, not one")
            continue
        for table in ("cell_rise", "cell_fall"):
            values = numbers(launch[0], table)
            if not values or any(abs(value - SAMPLE_DELAY_NS) > 1e-6 for value in values):
                fail(f"{name} {table} is {values}, not {SAMPLE_DELAY_NS} ns throughout")
    for name in INPUTS:
        if name not in pins:
            fail(f"{name} is missing")
            continue
        attributes, timings = pins[name]
        if attributes.get("direction") != "input":
            fail(f"{name} is not an input")
        for kind, figure in (("setup_rising", CONTROL_SETUP_NS), ("hold_rising", CONTROL_HOLD_NS)):
            checks = arcs(timings, kind)
            if len(checks) != 1:
                fail(f"{name} has {len(checks)} {kind} checks against word_clk, not one")
                continue
            for table in ("rise_constraint", "fall_constraint"):
                values = numbers(checks[0], table)
                if not values or any(abs(value - figure) > 1e-6 for value in values):
                    fail(f"{name} {kind} {table} is {values}, not {figure} ns throughout")
    for name, (attributes, timings) in pins.items():
        if attributes.get("direction") == "input" and float(attributes.get("capacitance", "0.004")) > 0.05:
            fail(f"{name} capacitance {attributes['capacitance']} pF is not a gate's")
        if name in ANALOG and timings:
            fail(f"{name} is analog and has arcs")

    supplies = {one.args[0]: one.attributes.get("pg_type") for one in cell.all("pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"pg_pins are {supplies}, not VDD and VSS")
    leakage = [one for one in cell.all("leakage_power") if one.attributes.get("related_pg_pin") == "VDD"]
    wanted = SUPPLY_MA * 1e-3 * volts * 1e12
    for figure in [cell.attributes.get("cell_leakage_power")] + [one.attributes.get("value") for one in leakage]:
        if figure is None or abs(float(figure) - wanted) > wanted * 0.01:
            fail(f"leakage {figure} pW is not {SUPPLY_MA:g} mA at {volts} V ({wanted:.4g} pW)")
    if not leakage:
        fail("no leakage_power related to VDD")
    return set(pins) | set(supplies)


KNOWN_LEF = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "PIN", "OBS", "END", "LAYER", "RECT", "DIRECTION", "USE",
             "CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE", "PORT", "SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA",
             "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMAXAREACAR"}


def parse_lef(text):
    """{macro: its statements, pins and OBS}, and the lines that were not understood."""
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    macros, unread = {}, []
    current = pin = None
    layer, obstruction = None, False
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head not in KNOWN_LEF:
            unread.append(line)
        elif head == "MACRO":
            current = {"name": words[1], "pins": {}, "obs": [], "statements": {}}
            macros[words[1]] = current
        elif current is None:
            continue
        elif head == "PIN":
            pin = words[1]
            current["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif head == "OBS":
            obstruction = True
        elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif head == "END" and len(words) > 1 and words[1] == current["name"]:
            current = None
        elif head == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            rect = tuple(float(one) for one in words[1:5])
            if obstruction:
                current["obs"].append((layer, rect))
            elif pin is not None:
                current["pins"][pin]["shapes"].append((layer, rect))
        elif pin is not None and head in ("DIRECTION", "USE"):
            current["pins"][pin][head.lower()] = words[1]
        elif pin is None and not obstruction and head in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY"):
            current["statements"][head] = words[1:-1] if words[-1] == ";" else words[1:]
    return macros, unread


def side_of(rect):
    """The macro edge that a shape touches, or None."""
    left, bottom, right, top = rect
    touching = [name for name, hit in (("west", left <= 0), ("east", right >= SIZE_UM), ("south", bottom <= 0), ("north", top >= SIZE_UM)) if hit]
    return touching[0] if len(touching) == 1 else None


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_lef(path, problems):
    def fail(text):
        problems.append(f"{path.name}: {text}")

    if not path.is_file():
        fail("missing")
        return set()
    macros, unread = parse_lef(path.read_text())
    for line in unread:
        fail(f"unread line: {line}")
    if list(macros) != ["coax_frontend"]:
        fail(f"holds macros {list(macros)}, not coax_frontend alone")
        return set()
    macro = macros["coax_frontend"]
    statements = macro["statements"]
    if statements.get("CLASS") != ["BLOCK"]:
        fail(f"CLASS {statements.get('CLASS')}, not BLOCK")
    if [float(one) for one in statements.get("ORIGIN", ["nan", "nan"])] != [0.0, 0.0]:
        fail(f"ORIGIN {statements.get('ORIGIN')}, not 0 0")
    size = statements.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY" or abs(float(size[0]) - SIZE_UM) > 1e-6 or abs(float(size[2]) - SIZE_UM) > 1e-6:
        fail(f"SIZE {' '.join(size)}, not {SIZE_UM:g} BY {SIZE_UM:g}")
    pins = macro["pins"]

    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"{name} has no shape")
        for layer, rect in pin["shapes"]:
            if not all(on_grid(value, GRID_UM) for value in rect):
                fail(f"{name} {rect} is off the {GRID_UM} um grid")
            if not (0 <= rect[0] < rect[2] <= SIZE_UM and 0 <= rect[1] < rect[3] <= SIZE_UM):
                fail(f"{name} {rect} is not inside the macro")

    def sides(name, wanted_layers):
        found = set()
        for layer, rect in pins[name]["shapes"]:
            if layer not in wanted_layers:
                fail(f"{name} is on {layer}, not {' or '.join(sorted(wanted_layers))}")
            found.add(side_of(rect))
        return found

    def centre(name):
        layer, rect = pins[name]["shapes"][0]
        return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2

    for link in range(4):
        names = link_bits(link)[0] + link_bits(link)[1]
        for name in names:
            if name not in pins:
                fail(f"{name} is missing")
                continue
            wanted = "OUTPUT" if name in OUTPUTS else "INPUT"
            if pins[name]["direction"] != wanted:
                fail(f"{name} is {pins[name]['direction']}, not {wanted}")
            if sides(name, set(PITCH_UM)) != {LINK_SIDE[link]}:
                fail(f"{name} is not on the {LINK_SIDE[link]} edge alone")
            for layer, rect in pins[name]["shapes"]:
                if layer in PITCH_UM:
                    axis, pitch = PITCH_UM[layer]
                    offset = (rect[0] + rect[2]) / 2 if axis == "x" else SIZE_UM - (rect[1] + rect[3]) / 2
                    edge = "west" if axis == "x" else "north"
                    if not on_grid(offset, pitch):
                        fail(f"{name} centre {offset:.3f} um from the {edge} edge is off the {layer} track pitch {pitch}")

    def span(link, axis):
        values = [centre(name)[axis] for name in link_bits(link)[0] + link_bits(link)[1] if name in pins and pins[name]["shapes"]]
        return (min(values), max(values)) if values else (0.0, 0.0)

    if span(0, 1)[0] <= span(1, 1)[1]:
        fail("link 0 is not above link 1 on the east edge")
    if span(2, 0)[0] <= span(3, 0)[1]:
        fail("link 2 is not east of link 3 on the south edge")

    if "word_clk" not in pins:
        fail("word_clk is missing")
    else:
        if pins["word_clk"]["direction"] != "OUTPUT" or pins["word_clk"]["use"] != "CLOCK":
            fail("word_clk is not an output clock")
        sides("word_clk", set(PITCH_UM))
        x, y = centre("word_clk")
        if SIZE_UM - x > CORNER_REACH_UM or y > CORNER_REACH_UM:
            fail(f"word_clk at ({x:.2f}, {y:.2f}) is not within {CORNER_REACH_UM:g} um of the south-east corner")
        if pins["word_clk"]["shapes"] and min(span(1, 1)[0], SIZE_UM - span(2, 0)[1]) < y:
            fail("word_clk is not the pin nearest the south-east corner")

    for name in ANALOG:
        if name not in pins:
            fail(f"{name} is missing")
            continue
        found = sides(name, set(PITCH_UM))
        if not found or not found <= ANALOG_SIDES:
            fail(f"{name} is on {sorted(map(str, found))}, not the north or west edge")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            fail(f"{name} is missing")
            continue
        if pins[name]["use"] != use:
            fail(f"{name} is USE {pins[name]['use']}, not {use}")
        for layer, _ in pins[name]["shapes"]:
            if layer not in ("TopMetal1", "Metal5"):
                fail(f"{name} is on {layer}, not TopMetal1 or Metal5")

    covered = {layer for layer, _ in macro["obs"]}
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        if layer not in covered:
            fail(f"OBS leaves {layer} open")
    for layer, rect in macro["obs"]:
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        if area < 0.95 * SIZE_UM * SIZE_UM:
            fail(f"OBS on {layer} covers {area / SIZE_UM ** 2:.0%} of the macro")
        for name, pin in pins.items():
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer and shape[0] < rect[2] and rect[0] < shape[2] and shape[1] < rect[3] and rect[1] < shape[3]:
                    fail(f"OBS on {layer} covers the pin {name}")
    return {name for name in pins}


def collapsed(problems):
    """One line for the bits of a bus that fail alike."""
    groups = {}
    for problem in problems:
        match = re.match(r"(.*?: )(\w+)\[(\d+)\]( .*)", problem)
        key = (match[1], match[2], match[4]) if match else (problem, None, None)
        groups.setdefault(key, []).append(int(match[3]) if match else None)
    lines = []
    for (head, bus, tail), bits in groups.items():
        if bus is None:
            lines.append(head)
        elif len(bits) == 1:
            lines.append(f"{head}{bus}[{bits[0]}]{tail}")
        else:
            lines.append(f"{head}{bus}[{min(bits)}..{max(bits)}] ({len(bits)} bits){tail}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path(__file__).resolve().parent.parent / "views")
    views = parser.parse_args().views
    problems = []
    lef_pins = check_lef(views / "coax_frontend.lef", problems)
    for corner in CORNERS:
        liberty_pins_found = check_liberty(views / f"coax_frontend_{corner}.lib", corner, problems)
        if lef_pins and liberty_pins_found and lef_pins != liberty_pins_found:
            extra, missing = sorted(lef_pins - liberty_pins_found), sorted(liberty_pins_found - lef_pins)
            problems.append(f"coax_frontend_{corner}.lib: pins differ from the LEF (LEF only {extra[:5]}, Liberty only {missing[:5]})")
    lines = collapsed(problems)
    for line in lines:
        print(f"FAIL {line}")
    print(f"front-end views: {'FAIL' if lines else 'PASS'} ({len(lines)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
