#!/usr/bin/env python3
import argparse
import csv
import heapq
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


def read_rows(path, header):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise CheckError(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: unparsed line")
            yield number, row


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: unparsed line") from None


def supply_volts(folder, net):
    path = folder / f"{net}.log"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", path.read_text(), re.M)
    if not match:
        raise CheckError(f"{path}: no supply voltage")
    return float(match.group(1))


def layer_ohms(folder, net, layer):
    path = folder / f"{net}.tcl"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    match = re.search(rf'"{re.escape(layer)}" "([0-9.eE+-]+)"', path.read_text())
    if not match:
        raise CheckError(f"{path}: no sheet resistance for {layer}")
    return float(match.group(1))


def placement(def_path, instance):
    if not def_path.is_file():
        raise CheckError(f"missing {def_path}")
    units = None
    text = None
    with def_path.open() as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if text is None and re.match(rf"\s*-\s+{re.escape(instance)}\s", line):
                text = line
            elif text is not None and ";" not in text:
                text += line
            if text is not None and ";" in text:
                break
    if units is None or text is None:
        raise CheckError(f"{def_path}: no units or no component {instance}")
    match = re.search(r"-\s+\S+\s+(\S+)[^;]*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if not match:
        raise CheckError(f"{def_path}: {instance} is not placed")
    master, x, y, orient = match.groups()
    return master, float(x) / units, float(y) / units, orient


def pin_shapes(lef_path, master):
    if not lef_path.is_file():
        raise CheckError(f"missing {lef_path}")
    text = lef_path.read_text()
    macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{lef_path}: no macro {master}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise CheckError(f"{lef_path}: no size for {master}")
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    shapes = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin.group(2)):
            continue
        layer = None
        for item in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2)):
            if item.group(1):
                layer = item.group(1)
                continue
            left, bottom, right, top = (float(value) for value in item.groups()[1:])
            shapes.setdefault(pin.group(1), []).append(
                (layer, left + shift[0], bottom + shift[1], right + shift[0], top + shift[1]))
    return (float(size.group(1)), float(size.group(2))), shapes


def place_shape(shape, size, x, y, orient):
    layer, left, bottom, right, top = shape
    width, height = size
    if orient not in ("N", "S", "FN", "FS"):
        raise CheckError(f"orientation {orient} of the front end is not handled")
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return layer, left + x, bottom + y, right + x, top + y


def inside(rect, px, py):
    _, left, bottom, right, top = rect
    return (left - TOLERANCE_UM <= px <= right + TOLERANCE_UM
            and bottom - TOLERANCE_UM <= py <= top + TOLERANCE_UM)


def strap_spread(folder, net, rects):
    # the voltage file holds one row per macro terminal, the node that the solver ties to the
    # centre of every pin shape through 1 mohm. The other strap nodes have currents but no
    # voltage, so each is bounded by the least sum of |I| R along the strap from the centre.
    path = folder / f"{net}.current.csv"
    segments = [[] for _ in rects]
    for line, row in read_rows(path, CURRENT_HEADER):
        values = [number(path, line, row[index]) for index in (1, 2, 4, 5, 6)]
        if row[0] != row[3]:
            continue
        for index, rect in enumerate(rects):
            if row[0] == rect[0] and inside(rect, *values[0:2]) and inside(rect, *values[2:4]):
                segments[index].append(values)
    ohms = {}
    worst = 0.0
    nodes = 0
    for rect, found in zip(rects, segments):
        layer, left, bottom, right, top = rect
        if not found:
            raise CheckError(f"{path}: no segment on the {layer} strap at ({left:.2f}, {bottom:.2f})")
        if layer not in ohms:
            ohms[layer] = layer_ohms(folder, net, layer)
        # the pin's own width, so a wider wire drawn over it only makes the bound larger
        width = min(right - left, top - bottom)
        graph = {}
        for x0, y0, x1, y1, amps in found:
            one, two = (round(x0, 3), round(y0, 3)), (round(x1, 3), round(y1, 3))
            volts = abs(amps) * ohms[layer] * (abs(x1 - x0) + abs(y1 - y0)) / width
            graph.setdefault(one, []).append((two, volts))
            graph.setdefault(two, []).append((one, volts))
        centre = (round((left + right) / 2, 3), round((bottom + top) / 2, 3))
        if centre not in graph:
            raise CheckError(f"{path}: no node at the strap centre {centre}")
        # least |I| R from the centre
        reach = {centre: 0.0}
        queue = [(0.0, centre)]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > reach[node]:
                continue
            for other, volts in graph[node]:
                if distance + volts < reach.get(other, float("inf")):
                    reach[other] = distance + volts
                    heapq.heappush(queue, (distance + volts, other))
        if len(reach) != len(graph):
            raise CheckError(f"{path}: strap at ({left:.2f}, {bottom:.2f}) is split")
        worst = max(worst, max(reach.values()))
        nodes += len(graph)
    return nodes, worst


def terminal_volts(folder, net, instance):
    path = folder / f"{net}.voltage.csv"
    found = []
    for line, row in read_rows(path, VOLTAGE_HEADER):
        _, _, volts = (number(path, line, text) for text in row[3:6])
        if row[0] == instance:
            found.append((row[1], volts))
    if not found:
        raise CheckError(f"{path}: no row for {instance}")
    return found


def check_net(folder, net, instance, reference, placed, shapes, power):
    terminals = terminal_volts(folder, net, instance)
    size, x, y, orient = placed
    rects = []
    for pin, _ in terminals:
        if pin not in shapes:
            raise CheckError(f"no supply pin {pin} in the front end's LEF")
        rects += [place_shape(shape, size, x, y, orient) for shape in shapes[pin]]
    nodes, spread = strap_spread(folder, net, rects)
    if power:
        terminal = max(reference - volts for _, volts in terminals)
    else:
        terminal = max(volts - reference for _, volts in terminals)
    return len(terminals), nodes, terminal, terminal + spread


def main():
    parser = argparse.ArgumentParser(description="static IR drop at the front end's supply pins")
    parser.add_argument("folder", nargs="?", default="build/signoff/mookaite_chip/ir",
                        help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", help="placed DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", default="views/coax_frontend.lef")
    parser.add_argument("--instance", default="u_frontend")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float,
                        help="supply in V (default: the supply voltage in the power net's log)")
    parser.add_argument("--limits", default="signoff/mookaite_chip.limits.toml")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        if not folder.is_dir():
            raise CheckError(f"missing folder {folder}")

        # limit and supply
        limits_path = Path(args.limits)
        if not limits_path.is_file():
            raise CheckError(f"missing {limits_path}")
        limit = tomllib.loads(limits_path.read_text()).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise CheckError(f"{limits_path}: no ir_drop_pct")
        supply = args.supply if args.supply is not None else supply_volts(folder, args.power)
        if supply <= 0.0:
            raise CheckError(f"supply of {supply} V")
        ground = supply_volts(folder, args.ground)

        # front end's straps
        def_path = Path(args.def_path) if args.def_path else folder.parent / "layout" / "final.def"
        master, x, y, orient = placement(def_path, args.instance)
        size, shapes = pin_shapes(Path(args.lef), master)

        # each rail
        failures = []
        for net, reference, power in ((args.power, supply, True), (args.ground, ground, False)):
            terminals, nodes, terminal, worst = check_net(
                folder, net, args.instance, reference, (size, x, y, orient), shapes, power)
            percent = 100.0 * worst / supply
            kind = "drop" if power else "rise"
            print(f"{net}: {terminals + nodes} front-end points ({terminals} terminal, {nodes} strap nodes), "
                  f"terminal {kind} {1e3 * terminal:.2f} mV ({100.0 * terminal / supply:.3f} %), "
                  f"worst {kind} {1e3 * worst:.2f} mV ({percent:.3f} %)")
            if percent > limit:
                failures.append(f"{net} {kind} {percent:.3f} % above {limit} %")
    except (CheckError, OSError, ValueError) as error:
        print(f"ir front end: FAIL {error}")
        return 1

    if failures:
        print("ir front end: FAIL " + ", ".join(failures))
        return 1
    print(f"ir front end: PASS (at most {limit} % of {supply:.3f} V)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
