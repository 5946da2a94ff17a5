#!/usr/bin/env python3
"""Where sign-off's workload power goes: usage power_record.py --signoff DIR --results DIR [--work DIR]."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "mookaite_chip.toml"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LINK_UNITS = ("input register", "edge vote", "phase loop", "bit picker", "gearbox", "frame decoder", "line writer",
              "back-channel framer", "echo canceller", "loss-of-lock delay")
ANALOG_PADS = [f"u_pad_{name}_{index}" for name in ("coax_in", "avdd", "avss") for index in range(4)]


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def existing(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                              env=None if env is None else os.environ | env)
    if done.returncode:
        fail(f"{command[0]} failed (exit {done.returncode}); see {log}")


def numeric(text):
    return re.fullmatch(r"[-+]?[\d.]+(e[-+]?\d+)?|", text) is not None


def table(title, header, rows):
    print(f"\n{title}")
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    right = [index > 0 and all(numeric(row[index]) for row in cells[1:]) for index in range(len(header))]
    for number, row in enumerate(cells):
        print("  " + "  ".join(cell.rjust(width) if right[index] else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def difference(measured, stated):
    gap = measured - stated
    return f"{gap if abs(gap) >= 5e-7 else 0.0:.6f}"


def mw(watts):
    return f"{watts * 1e3:.3f}" if abs(watts) >= 5e-7 else "0.000"


# sign-off's report and instance table

def read_report(folder):
    report = json.loads(existing(folder / "report.json").read_text())
    figures = report.get("figures", {})
    if missing := [key for key in FIGURES if key not in figures]:
        fail(f"{folder / 'report.json'} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(path):
    lines = existing(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} columns, expected {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power column is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power column is not finite")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path} line {number}: total_w is not the sum of its parts")
        name = plain(fields[0])
        if name in rows:
            fail(f"{path} line {number}: {name} appears twice")
        rows[name] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                      "total": total}
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_config(config):
    """The configuration with its includes, lists of tables joined and other keys merged."""
    merged = {}
    queue = [config]
    while queue:
        data = tomllib.loads(existing(queue.pop()).read_text())
        includes = data.pop("include", [])
        queue += [ROOT / path for path in ([includes] if isinstance(includes, str) else includes)]
        for key, value in data.items():
            if isinstance(value, list) and isinstance(merged.get(key), list):
                merged[key] += value
            elif isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key] |= value
            else:
                merged[key] = value
    return merged


# final database

class Netlist:
    def __init__(self, path):
        self.masters, self.kinds, self.pins = {}, {}, collections.defaultdict(list)
        self.drivers, self.loads = collections.defaultdict(list), collections.defaultdict(list)
        count = None
        current = None
        for number, line in enumerate(existing(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "instance" and len(fields) == 4:
                current = plain(fields[1])
                self.masters[current], self.kinds[current] = fields[2], fields[3]
            elif fields[0] == "pin" and len(fields) == 5 and current:
                pin, direction, net = fields[1], fields[2], plain(fields[3])
                self.pins[current].append((pin, direction, net))
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((current, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((current, pin))
            elif fields[0] == "port" and len(fields) == 5:
                continue
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                fail(f"{path} line {number} cannot be read")
        if count != len(self.masters):
            fail(f"{path} is incomplete: {len(self.masters)} instances of {count}")

    def net(self, instance, pin):
        for name, _, net in self.pins[instance]:
            if name == pin:
                return net
        fail(f"{instance} has no net on its pin {pin}")

    def outputs(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == "OUTPUT"]


def dump_netlist(database, work):
    table_path = work / "netlist.tsv"
    run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts" / "power_netlist.tcl")],
        work / "netlist.log", {"POWER_DB": str(database), "POWER_NETLIST": str(table_path)})
    return Netlist(table_path)


SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])\w*")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|mux2|slgcp|lgcp)_\d+$")
CLOCK_INPUTS = {"A", "A0", "A1", "CLK"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
DISTRIBUTION_PADS = {"u_pad_scan_en": "scan and test-mode distribution", "u_pad_test_mode": "scan and test-mode distribution",
                     "u_pad_rst_n": "reset distribution"}


def clock_trees(netlist):
    """{instance: clock} for every buffer, delay cell, mux and gate that carries a clock from its root."""
    roots = [("word_clk", "u_frontend", "word_clk"), ("spi_sck", "u_pad_spi_sck", "p2c"),
             ("out_clk", "u_pad_out_clk", "p2c")]
    owner = {}
    for clock, instance, pin in roots:
        if instance not in netlist.masters:
            fail(f"the clock root {instance} is not in the final database")
        queue = [netlist.net(instance, pin)]
        while queue:
            for load, load_pin in netlist.loads[queue.pop()]:
                if load in owner or load_pin not in CLOCK_INPUTS or not CLOCK_CELL.match(netlist.masters[load]):
                    continue
                owner[load] = clock
                queue += netlist.outputs(load)
    return owner


# units by name

UNIT_RULES = [
    (r"u_core\.u_link(\d)\.u_cdr\.u_edge_vote\.", "link{} edge vote"),
    (r"u_core\.u_link(\d)\.u_cdr\.u_phase_loop\.", "link{} phase loop"),
    (r"u_core\.u_link(\d)\.u_cdr\.u_bit_picker\.", "link{} bit picker"),
    (r"u_core\.u_link(\d)\.u_cdr\.", "link{} input register"),
    (r"u_core\.u_link(\d)\.u_frame_gearbox\.", "link{} gearbox"),
    (r"u_core\.u_link(\d)\.u_frame_decoder\.", "link{} frame decoder"),
    (r"u_core\.u_link(\d)\.u_line_writer\.", "link{} line writer"),
    (r"u_core\.u_link(\d)\.u_backchannel_framer\.", "link{} back-channel framer"),
    (r"u_core\.u_link(\d)\.u_echo_canceller\.", "link{} echo canceller"),
    (r"u_core\.u_link(\d)\.", "link{} loss-of-lock delay"),
    (r"u_core\.u_output_arbiter\.reader\[(\d)\]\.u_line_reader\.", "line reader {}"),
    (r"u_core\.u_output_arbiter\.", "output arbiter"),
    (r"u_core\.u_register_file\.gen_revision\[\d+\]\.u_bit\.", "revision ties"),
    (r"u_core\.u_register_file\.", "register file"),
    (r"u_core\.u_spi_slave\.", "SPI slave"),
    (r"u_core\.u_ring_reset\d\.", "ring reset control"),
    (r"u_core\.u_ram\d_(?:low|high)\.u_macro$", "SRAMs"),
    (r"u_core\.u_ram\d_(?:low|high)\.", "SRAM pin ties"),
    (r"u_frontend$", "front end"),
    (r"u_core\.(?:out_data|out_valid)\b", "bus output registers"),
    (r"u_core\.", "core resets, frame sync and interrupt"),
    (r"scan_(?:lockup|head_delay)_", "scan lock-up latches and head delays"),
]
PAD_RULES = [
    (r"u_pad_(?:coax_in|avdd|avss)_\d+$", "pads: coax and analog supplies"),
    (r"u_pad_(?:out_data_\d+|out_valid|out_fwd_clk)$", "pads: output bus"),
    (r"u_pad_spi_\w+$", "pads: SPI"),
    (r"u_pad_(?:ref_clk|out_clk)$", "pads: clocks"),
    (r"u_pad_(?:rst_n|fsync_\d+|test_mode|scan_en|irq)$", "pads: other I/O"),
    (r"u_pad_(?:vdd|vss|iovdd|iovss)_\d+$", "pads: supplies"),
]


def named_group(name, master):
    bare = name.removeprefix("IO_BOND_")
    for pattern, group in PAD_RULES:
        if re.match(pattern, bare):
            return group
    if re.match(r"sg13g2_(Corner|Filler\d+)$", master):
        return "pads: ring corners and fillers"
    if name.startswith("spare_"):
        return "spare islands"
    if PHYSICAL.match(master):
        return "fill, decap and antenna cells"
    for pattern, group in UNIT_RULES:
        if found := re.match(pattern, name):
            return group.format(*found.groups())
    return None


def pin_class(netlist, instance, pin):
    if CLOCK_CELL.match(netlist.masters[instance]) and pin in ("S", "SCE"):
        return "scan"
    if not SEQUENTIAL.match(netlist.masters[instance]):
        return "data"
    return {"D": "data", "RESET_B": "reset", "SET_B": "reset", "SCE": "scan", "SCD": "scan"}.get(pin, "clock")


def spread_labels(netlist, groups, free, seeds, backward=True):
    """Labels free instances from their nearest labelled neighbours, level by level: (how many took one, how many of
    them had neighbours of more than one group and took the commonest)."""
    level = dict(seeds)
    taken = shared = 0
    while level:
        votes = collections.defaultdict(collections.Counter)
        for instance, group in level.items():
            for pin, direction, net in netlist.pins[instance]:
                if backward and direction == "INPUT" and (instance not in seeds or pin in seeds[instance][1]):
                    neighbours = [driver for driver, _ in netlist.drivers[net]]
                elif not backward and direction == "OUTPUT":
                    neighbours = [load for load, _ in netlist.loads[net]]
                else:
                    continue
                for neighbour in neighbours:
                    if neighbour in free and neighbour not in groups:
                        votes[neighbour][group if isinstance(group, str) else group[0]] += 1
        level = {}
        for instance, counter in votes.items():
            best = max(counter.values())
            groups[instance] = level[instance] = sorted(name for name, count in counter.items() if count == best)[0]
            taken += 1
            shared += len(counter) > 1
    return taken, shared


def assign_groups(netlist, trees):
    groups, how = {}, collections.Counter()
    free = set()
    for name, master in netlist.masters.items():
        if name in trees:
            groups[name] = f"{trees[name]} tree"
            how["clock tree, by net"] += 1
        elif group := named_group(name, master):
            groups[name] = group
            how["by name"] += 1
        else:
            free.add(name)

    # reset and scan distribution: cells whose every load is a reset or scan pin, or another such cell
    for kind, group in (("reset", "reset distribution"), ("scan", "scan and test-mode distribution")):
        changed = True
        while changed:
            changed = False
            for name in free - groups.keys():
                loads = [load for net in netlist.outputs(name) for load in netlist.loads[net]]
                if loads and all(groups.get(load) == group or (load not in free and pin_class(netlist, load, pin) == kind)
                                 for load, pin in loads):
                    groups[name] = group
                    how[f"as {group}"] += 1
                    changed = True

    # buffers and inverters on a named cell's output belong to that cell's group
    for name in sorted(free - groups.keys()):
        root = name
        while root in free and REPEATER.match(netlist.masters[root]):
            inputs = [net for _, direction, net in netlist.pins[root] if direction == "INPUT"]
            drivers = [driver for driver, _ in netlist.drivers[inputs[0]]] if len(inputs) == 1 else []
            if len(drivers) != 1:
                break
            root = drivers[0]
        if root in DISTRIBUTION_PADS:
            groups[name] = DISTRIBUTION_PADS[root]
            how[f"as {groups[name]}"] += 1
        elif root not in free and root not in trees and netlist.kinds[root].startswith("CORE") and root in groups:
            groups[name] = groups[root]
            how["by the named cell that drives it through buffers"] += 1

    # nearest named register or gate that the cell's output reaches through logic, on a data pin
    seeds = {}
    for name, group in list(groups.items()):
        if name in free or netlist.kinds[name] not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            continue
        if name in trees:
            # a clock gate's enable belongs to the unit named in the gate, its test pins do not
            group = named_group(name, netlist.masters[name])
            if group is None:
                continue
            pins = {pin for pin, direction, _ in netlist.pins[name] if direction == "INPUT" and pin == "GATE"}
        else:
            pins = {pin for pin, direction, _ in netlist.pins[name]
                    if direction == "INPUT" and pin_class(netlist, name, pin) == "data"}
        seeds[name] = (group, pins)
    how["by the registers that the cell feeds"], how["  of which feed more than one group"] = \
        spread_labels(netlist, groups, free, seeds)

    # what feeds only macros and pads takes the group of its nearest driver
    seeds = {name: group for name, group in groups.items() if name not in trees}
    how["by the cells that drive it"] = spread_labels(netlist, groups, free, seeds, backward=False)[0]
    return groups, how


def tree_kind(name, master):
    if re.match(r"u_core\.u_\w+_clock_mux\.u_cell$", name):
        return "root clock mux"
    if name.startswith("spi_test_root_pad_"):
        return "spi_sck test-root delay cells"
    if re.match(r"(word|out)_clk_eco_pad_", name):
        return "routed stage's balancing cells"
    if re.match(r"(word|out)_clk_(tap|gate|sram)_\w+_pad_\d+$", name):
        return "tap padding, delay cells" if "dlygate" in master else "tap padding, buffers"
    if re.match(r"out_clk_trunk_(offset|trim)_\d+$", name):
        return "bus offset delay cells and trims"
    if re.match(r"(word|out)_clk_trunk_", name):
        return "trunk buffers"
    if re.match(r"(word|out)_clk_tap_", name):
        return "taps"
    if "gcp" in master:
        return "clock gates"
    if name.startswith("clkload"):
        return "tree builder's dummy loads"
    if name.startswith("clkbuf_") or re.search(r"_split_\d+$|_part$", name):
        return "leaf buffers (tree builder, splits)"
    return "other"


# activity of the workload on the RTL

def synthesized_cells(path):
    cells = {}
    for line in existing(path).read_text().splitlines():
        if found := re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", line):
            cells[plain(found[2])] = found[1]
    if not cells:
        fail(f"{path} holds no kit cells")
    return cells


def register_name(flop):
    return re.sub(r"(\[\d+\])?\$_\w+$", "", flop)


def rtl_design(work):
    design = json.loads(existing(ROOT / "design.json").read_text())
    files = [ROOT / path for path in design["files"]]
    libraries = [FLOW / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                 KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
    script = work / "registers.ys"
    script.write_text("".join(f"read_liberty -lib {existing(path)}\n" for path in libraries)
                      + f"read_verilog {' '.join(str(existing(path)) for path in files)}\n"
                      + f"hierarchy -top {design['top']}\nproc\nflatten\nwrite_json {work / 'registers.json'}\n")
    run(["yosys", "-q", str(script)], work / "registers.log")
    module = json.loads((work / "registers.json").read_text())["modules"][design["top"]]
    return design, module


def clock_names(module):
    """{bit: (label, RTL path)} of the roots and gated clocks, from the cells that drive them."""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].append(name)

    def path(bit):
        inside = sorted((name for name in names[bit] if name.startswith("u_core.")), key=lambda name: (name.count("."), name))
        if not inside:
            fail(f"clock bit {bit} has no name inside the core")
        return inside[0]

    clocks = {}
    for cell_name, cell in module["cells"].items():
        cell_name = plain(cell_name.removeprefix("$flatten"))
        if cell_name.endswith("u_word_clock_mux.u_cell"):
            bit = cell["connections"]["X"][0]
            clocks[bit] = ("word_clk", path(bit))
        elif cell_name.endswith("u_spi_clock_mux.u_cell"):
            bit = cell["connections"]["X"][0]
            clocks[bit] = ("spi_sck", path(bit))
        elif cell_name == "u_pad_out_clk":
            bit = cell["connections"]["p2c"][0]
            clocks[bit] = ("out_clk", path(bit))
        elif cell["type"].startswith("sg13g2_slgcp"):
            bit = cell["connections"]["GCLK"][0]
            owner = re.search(r"u_link(\d)", cell_name)
            clocks[bit] = (f"word_clk gated, link {owner[1]}" if owner else f"word_clk gated ({cell_name})", path(bit))
    if {label for label, _ in clocks.values()} < {"word_clk", "spi_sck", "out_clk"}:
        fail("the RTL's clock roots were not all found")
    return clocks


def register_vectors(module, synthesized, clocks):
    flops = collections.Counter(register_name(name) for name, cell in synthesized.items()
                                if SEQUENTIAL.match(cell) and "$_" in name)
    clock_of = {}
    for cell in module["cells"].values():
        if "dff" in cell["type"] and cell["type"].startswith("$"):
            clock = cell["connections"]["CLK"][0]
            for bit in cell["connections"]["Q"]:
                clock_of[bit] = clock
    vectors = []
    for name in sorted(flops):
        net = module["netnames"].get(name)
        if net is None:
            fail(f"the register {name} of the synthesized netlist is not a signal of the RTL")
        if len(net["bits"]) < 8:
            continue
        found = {clock_of.get(bit) for bit in net["bits"]} - {None}
        if len(found) != 1 or next(iter(found)) not in clocks:
            fail(f"the register {name} has no single known clock in the RTL")
        vectors.append({"name": name, "width": len(net["bits"]), "clock": clocks[found.pop()][0]})
    return vectors


def trace_signals(module, vectors, clocks):
    lines, signals = [], {}

    def add(kind, key, width, path):
        wire = f"{kind}_{len(signals)}"
        lines.append(f"wire {f'[{width - 1}:0] ' if width > 1 else ''}{wire} = {path};")
        signals[wire] = (kind, key, width)

    for vector in vectors:
        add("register", vector["name"], vector["width"], f"bench.dut.{vector['name']}")
    for label, path in sorted(clocks.values()):
        add("clock", label, 1, f"bench.dut.{path}")
    macros = sorted(plain(name.removeprefix("$flatten")) for name, cell in module["cells"].items()
                    if cell["type"].startswith("RM_IHPSG13_2P_"))
    for macro in macros:
        add("write", macro.removesuffix(".u_macro"), 1, f"bench.dut.{macro}.A_MEN")
        add("read", macro.removesuffix(".u_macro"), 1, f"bench.dut.{macro}.B_MEN")
    readers = sorted(name.removesuffix(".slot_valid") for name in module["netnames"]
                     if re.match(r"u_core\.u_output_arbiter\.reader\[\d\]\.u_line_reader\.slot_valid$", name))
    if len(macros) != 8 or len(readers) != 4:
        fail(f"expected 8 SRAMs and 4 line readers in the RTL, found {len(macros)} and {len(readers)}")
    for reader in readers:
        add("slot", reader, 1, f"bench.dut.{reader}.slot_valid")
    add("bus", "out_data", 32, "bench.out_data")
    add("valid", "out_valid", 1, "bench.out_valid")
    return "\n".join(lines) + "\n", signals


def build_trace(design, work, signals_text):
    (work / "power_trace_signals.svh").write_text(signals_text)
    config = work / "trace.vlt"
    config.write_text('`verilator_config\nlint_off -file "' + str(KIT) + '/*"\n')
    bench = [ROOT / path for path in design["bench"]["files"]]
    models = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              KIT / "sg13g2_io/verilog/sg13g2_io.v", KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    # the bench's files go first, so that the front end's model stands in for the RTL's black box
    sources = [existing(path) for path in bench + [ROOT / path for path in design["files"]] + models]
    sources.append(existing(ROOT / "scripts" / "power_trace.sv"))
    stamp = hashlib.sha256(b"".join(path.read_bytes() for path in sources + [work / "power_trace_signals.svh"]))
    program = work / "trace" / "power_trace"
    if program.is_file() and (work / "trace.sha256").is_file() and (work / "trace.sha256").read_text() == stamp.hexdigest():
        return program
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O1", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--trace", "--trace-depth", "1", "--top-module", "power_trace", "-Mdir",
               str(work / "trace"), "-o", "power_trace", f"-I{work}", str(config)] + [str(path) for path in sources]
    run(command, work / "trace_build.log")
    (work / "trace.sha256").write_text(stamp.hexdigest())
    return program


def read_trace(path, signals, window):
    """Counts over the window: rising clock edges, cycles in which each register changes, enables at edges."""
    ident = {}
    with open(existing(path)) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "$var":
                if fields[4] in signals:
                    ident[fields[3]] = fields[4]
            elif fields and fields[0] == "$enddefinitions":
                break
        if missing := set(signals) - set(ident.values()):
            fail(f"{path} lacks the signals {', '.join(sorted(missing))}")
        value = {name: None for name in signals}
        valid_wire = next(name for name in signals if signals[name][0] == "valid")
        clock_wire = {signals[name][1]: name for name in signals if signals[name][0] == "clock"}
        edges = collections.Counter()
        changes = collections.Counter()
        enabled = collections.Counter()
        bus = {"idle toggles": 0, "valid toggles": 0}
        start, end = window
        time = 0
        pending = {}
        last_time = 0

        def settle():
            inside = start < time <= end
            rising = {signals[name][1] for name, new in pending.items()
                      if name in clock_wire.values() and new == "1" and value[name] == "0"}
            if inside:
                for clock in rising:
                    edges[clock] += 1
                for name, (kind, key, _) in signals.items():
                    if kind in ("write", "read", "slot") and value[name] == "1":
                        clock = "word_clk" if kind == "write" else "out_clk"
                        if clock in rising:
                            enabled[(kind, key)] += 1
            for name, new in pending.items():
                kind = signals[name][0]
                old = value[name]
                if inside and old is not None and old != new:
                    if kind == "register":
                        changes[name] += 1
                    elif kind == "bus" and "x" not in old + new and "z" not in old + new:
                        flips = bin(int(old, 2) ^ int(new, 2)).count("1")
                        valid = pending.get(valid_wire, value[valid_wire])
                        bus["valid toggles" if valid == "1" else "idle toggles"] += flips
                value[name] = new
            pending.clear()

        for line in stream:
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                last_time = time
            elif head == "b":
                bits, code = line[1:].split()
                if code in ident:
                    width = signals[ident[code]][2]
                    pending[ident[code]] = bits.rjust(width, "x" if bits[0] == "x" else "0")
            elif head in "01xz" and len(line) > 1:
                code = line[1:].strip()
                if code in ident:
                    pending[ident[code]] = head
            elif head not in "$\n ":
                fail(f"{path}: cannot read the line {line.strip()[:60]}")
        settle()
    return edges, changes, enabled, bus, last_time


# tables

def record_groups(run_name, figures, instances, netlist, added, clocked):
    trees = clock_trees(netlist)
    outside = [name for name in clocked if not netlist.kinds[name].startswith("CORE")]
    groups, how = assign_groups(netlist, trees)
    power = collections.defaultdict(lambda: collections.Counter())
    for name, row in instances.items():
        group = groups.get(name, "unmatched")
        power[group]["count"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            power[group][part] += row[part]
        power[group]["total"] += added[name]
        power[group]["added"] += added[name]

    def row_of(label, entry):
        return [label, entry["count"], mw(entry["internal"]), mw(entry["switching"]), mw(entry["leakage"]),
                mw(entry["added"]), mw(entry["total"])]

    header = ["group", "cells", "internal", "switching", "leakage", "macro_mw", "total mW"]
    link_rows = []
    for unit in LINK_UNITS:
        entries = [power.get(f"link{link} {unit}", collections.Counter()) for link in range(4)]
        link_rows.append([unit] + [mw(entry["total"]) for entry in entries]
                         + [sum(entry["count"] for entry in entries), mw(sum(entry["total"] for entry in entries))])
    sums = [sum(power.get(f"link{link} {unit}", {}).get("total", 0.0) for unit in LINK_UNITS) for link in range(4)]
    link_rows.append(["link total"] + [mw(value) for value in sums]
                     + [sum(power.get(f"link{link} {unit}", {}).get("count", 0) for unit in LINK_UNITS for link in range(4)),
                        mw(sum(sums))])
    table(f"links, mW by unit ({run_name})", ["unit", "link0", "link1", "link2", "link3", "cells", "total mW"],
          link_rows)
    others = sorted(group for group in power if not group.startswith("link"))
    order = ["line reader 0", "line reader 1", "line reader 2", "line reader 3", "output arbiter", "bus output registers",
             "register file", "SPI slave", "ring reset control", "core resets, frame sync and interrupt", "SRAMs", "SRAM pin ties",
             "front end", "word_clk tree", "out_clk tree", "spi_sck tree", "spare islands", "revision ties",
             "reset distribution", "scan and test-mode distribution", "scan lock-up latches and head delays"]
    others = [group for group in order if group in power] + [group for group in others if group not in order]
    table(f"other groups ({run_name})", header, [row_of(group, power[group]) for group in others])
    grand = sum(entry["total"] for entry in power.values())
    table(f"group sums against sign-off ({run_name})", ["item", "value"], [
        ["groups", len(power)], ["instances", sum(entry["count"] for entry in power.values())],
        ["sum of groups (mW)", mw(grand)], ["power_mw (mW)", f"{figures['power_mw']:.3f}"],
        ["difference (mW)", difference(grand * 1e3, figures["power_mw"])],
        ["clock trees (mW)", mw(sum(power[f"{clock} tree"]["total"] for clock in ("word_clk", "out_clk", "spi_sck")))],
        ["clock_power_mw (mW)", f"{figures['clock_power_mw']:.3f}"]]
        + [["sign-off's clock group in clocks.log, cells", len(clocked)],
           ["  of which pads and macros, counted by sign-off as pad and macro power", " ".join(sorted(outside)) or "none"]]
        + [[f"  of which cells of the {clock} tree", sum(trees.get(name) == clock for name in clocked)]
           for clock in ("word_clk", "out_clk", "spi_sck")]
        + [["  power of the rest (mW)", mw(sum(instances[name]["total"] for name in clocked if name not in outside))]]
        + [[f"instances {way}", count] for way, count in how.items()])

    # clock trees by kind
    kinds = collections.defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "total": 0.0,
                                             "masters": collections.Counter()})
    for name, clock in trees.items():
        entry = kinds[(clock, tree_kind(name, netlist.masters[name]))]
        entry["count"] += 1
        for part in ("internal", "switching", "total"):
            entry[part] += instances[name][part]
        entry["masters"][netlist.masters[name].removeprefix("sg13g2_")] += 1
    rows = []
    for clock in ("word_clk", "out_clk", "spi_sck"):
        for (tree, kind), entry in sorted(kinds.items()):
            if tree == clock:
                rows.append([f"{clock} {kind}", entry["count"], mw(entry["internal"]), mw(entry["switching"]),
                             mw(entry["total"]), " ".join(f"{master}:{count}" for master, count in sorted(entry["masters"].items()))])
    table(f"clock trees by kind ({run_name})", ["tree and kind", "cells", "internal", "switching", "total mW", "cells by master"],
          rows)

    return trees, power, sorted(set(instances) - set(groups))


def record_activity(run_name, figures, instances, synthesized, config, power, work):
    # registers, SRAM accesses and the bus on the RTL's workload run
    design, module = rtl_design(work)
    clocks = clock_names(module)
    vectors = register_vectors(module, synthesized, clocks)
    signals_text, signals = trace_signals(module, vectors, clocks)
    program = build_trace(design, work, signals_text)
    plusargs = ["+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"]
    trace = work / "workload.vcd"
    run([str(program), *plusargs, f"+trace={trace}"], work / "workload.log")
    log = (work / "workload.log").read_text().splitlines()
    printed = [line for line in log if line.strip()]
    if not any(line.strip() == "BENCH PASS" for line in printed) or any("BENCH FAIL" in line for line in printed):
        fail(f"the workload run on the RTL did not pass; see {work / 'workload.log'}")
    window = {key: value for key, value in config.get("power", {}).items() if key in ("from_ns", "to_ns")}
    if not all(isinstance(value, (int, float)) for value in window.values()):
        fail("power.from_ns and power.to_ns must be times for this record")
    start = window.get("from_ns", 0.0) * 1000
    end = window.get("to_ns", math.inf) * 1000
    edges, changes, enabled, bus, length = read_trace(trace, signals, (start, end))
    trace.unlink()
    end = min(end, length)
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "rtl", "tb", "model", "views"],
                             capture_output=True, text=True).stdout.strip()
    table(f"workload run on the RTL ({' '.join(plusargs)})", ["item", "value"], [
        ["RTL and bench", f"commit {commit or 'unknown'}{', with local changes' if changed else ''}"],
        ["run length (ns)", f"{length / 1000:.1f}"], ["window (ns)", f"{start / 1000:.1f} to {end / 1000:.1f}"],
        ["sign-off workload_ns", f"{figures['workload_ns']:.1f}"]]
        + [[f"{clock} rising edges", count] for clock, count in sorted(edges.items())])

    flop_power = collections.defaultdict(collections.Counter)
    for name, row in instances.items():
        if SEQUENTIAL.match(row["cell"]) and "$_" in name:
            flop_power[register_name(name)]["count"] += 1
            flop_power[register_name(name)]["internal"] += row["internal"]
            flop_power[register_name(name)]["total"] += row["total"]
    rows = []
    for wire, (kind, key, width) in signals.items():
        if kind != "register":
            continue
        vector = next(vector for vector in vectors if vector["name"] == key)
        cycles = edges[vector["clock"]]
        share = changes[wire] / cycles if cycles else 0.0
        entry = flop_power[key]
        per_flop = entry["internal"] / entry["count"] * 1e6 if entry["count"] else 0.0
        rows.append([key, width, entry["count"], vector["clock"], cycles, changes[wire], f"{100 * share:.1f}",
                     mw(entry["internal"]), f"{per_flop:.2f}", mw(entry["total"])])
    rows.sort(key=lambda row: -float(row[7]))
    table(f"registers of 8 bits or more, load share over the workload and flop power ({run_name})",
          ["register", "bits", "flops", "clock", "cycles", "loads", "share %", "internal mW", "uW a flop", "total mW"], rows)
    flops = [row for row in instances.values() if SEQUENTIAL.match(row["cell"])]
    never = [flop_power[row[0]] for row in rows if row[5] == 0]
    floor = sum(entry["internal"] for entry in never) / max(1, sum(entry["count"] for entry in never))
    table(f"all flops and latches ({run_name})", ["item", "value"], [
        ["cells", len(flops)], ["internal mW", mw(sum(row["internal"] for row in flops))],
        ["total mW", mw(sum(row["total"] for row in flops))],
        ["internal uW a flop, registers that never load", f"{floor * 1e6:.2f}"],
        ["that floor times all flops and latches (mW)", mw(floor * len(flops))]])
    bands = [("never", lambda loads, cycles: loads == 0), ("under 5%", lambda loads, cycles: 0 < loads < 0.05 * cycles),
             ("5% to 50%", lambda loads, cycles: 0.05 * cycles <= loads < 0.5 * cycles),
             ("50% and more", lambda loads, cycles: loads >= 0.5 * cycles)]
    table(f"registers of 8 bits or more by load share ({run_name})",
          ["load share", "registers", "flops", "internal mW", "total mW"],
          [[band, len(chosen), sum(row[2] for row in chosen), f"{sum(float(row[7]) for row in chosen):.3f}",
            f"{sum(float(row[9]) for row in chosen):.3f}"]
           for band, test in bands for chosen in [[row for row in rows if test(row[5], row[4])]]])

    rows = []
    for wire, (kind, key, _) in signals.items():
        if kind in ("write", "read"):
            clock = "word_clk" if kind == "write" else "out_clk"
            rows.append([key, kind, clock, enabled[(kind, key)], f"{enabled[(kind, key)] / edges[clock]:.4f}",
                         mw(instances[f"{key}.u_macro"]["total"])])
    writes = sum(count for (kind, _), count in enabled.items() if kind == "write")
    reads = sum(count for (kind, _), count in enabled.items() if kind == "read")
    forwarded = sum(count for (kind, _), count in enabled.items() if kind == "slot")
    table(f"SRAM accesses over the workload ({run_name})", ["macro", "port", "clock", "accesses", "per cycle", "macro mW"], rows)
    table(f"SRAM reads against reads that reach out_data ({run_name})", ["item", "value"], [
        ["writes", writes], ["writes per word_clk cycle, all macros", f"{writes / edges['word_clk']:.4f}"],
        ["reads", reads], ["reads per out_clk cycle, all macros", f"{reads / edges['out_clk']:.4f}"],
        ["reads forwarded by the line readers (slots)", forwarded],
        ["forwarded reads per out_clk cycle", f"{forwarded / edges['out_clk']:.4f}"],
        ["reads not forwarded", reads - forwarded]])
    table(f"output bus pads over the workload ({run_name})", ["item", "value"], [
        ["out_data bit toggles while out_valid is low", bus["idle toggles"]],
        ["out_data bit toggles while out_valid is high", bus["valid toggles"]],
        ["output bus pads (mW)", mw(power["pads: output bus"]["total"])]])



def record_analog_pads(run_name, figures, instances, netlist, added, config, signoff, database, work):
    activity = {}
    for line in existing(signoff / "activity" / "activity.tcl").read_text().splitlines():
        if found := re.match(r'set "?\{?::so::activity\((.+?)\)\}?"? \{(\S+) (\S+)\}$', line):
            activity[plain(found[1])] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"{signoff / 'activity' / 'activity.tcl'} gives no activity")
    # sign-off measures power at the limits' power corner, else at the typical one
    power_corner = config.get("power", {}).get("corner")
    corners = [corner for corner in config.get("corner", [])
               if (corner.get("name") == power_corner if power_corner else corner.get("role") == "typical")]
    if len(corners) != 1:
        fail(f"the configuration has no single corner {power_corner or 'of role typical'}, at which sign-off measures power")
    corner = corners[0]["name"]
    libraries = [existing(FLOW / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib")]
    libraries += [existing(os.path.expandvars(path)) for path in corners[0].get("extra_lib", [])]
    pad_library = next((path for path in libraries if "sg13g2_IOPadAnalog" in path.read_text()), None)
    if pad_library is None:
        fail(f"no Liberty of the corner {corner} holds sg13g2_IOPadAnalog")
    (work / "analog_pads.txt").write_text("\n".join(ANALOG_PADS) + "\n")
    run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts" / "power_pads.tcl")], work / "pads.log",
        {"POWER_LIBS": " ".join(str(path) for path in libraries), "POWER_DB": str(database),
         "POWER_CELLS": str(work / "analog_pads.txt"), "POWER_PADS": str(work / "pads.tsv")})
    assumed, measured = {}, set()
    for number, line in enumerate(existing(work / "pads.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 7:
            assumed[plain(fields[1])] = (fields[2], plain(fields[3]), float(fields[4]), fields[6])
        elif fields[0] == "power" and len(fields) == 6:
            measured.add(fields[1])
        else:
            fail(f"{work / 'pads.tsv'} line {number} cannot be read")
    if measured != set(ANALOG_PADS) or any(not name.startswith(tuple(f"{pad}/" for pad in ANALOG_PADS)) for name in assumed):
        fail(f"{work / 'pads.tsv'} does not hold the twelve analog pads alone")
    text = pad_library.read_text()
    cell = text[text.index("cell (sg13g2_IOPadAnalog)"):]
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", text)
    volts = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text))
    if unit is None or unit[2].lower() != "pf":
        fail(f"{pad_library}: capacitive_load_unit is not in pF")
    rows = []
    for pad in ANALOG_PADS:
        for pin in sorted(name for name in assumed if name.startswith(f"{pad}/")):
            _, pin_net, density, origin = assumed[pin]
            block = re.search(r"pin\s*\(\s*" + re.escape(pin.split("/")[1]) + r"\s*\)\s*\{(.*?)\n\s*\}", cell, re.S)
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", block[1]) if block else None
            supply = re.search(r"related_power_pin\s*:\s*(\w+)", block[1]) if block else None
            picofarads = float(capacitance[1]) * float(unit[1]) if capacitance else 0.0
            supply_volts = float(volts.get(supply[1], "nan")) if supply else float("nan")
            toggles = None
            if pin_net != "-":
                toggles = (activity.get(f"{pad}.{pin.split('/')[1]}") or activity.get(pin_net) or (None,))[0]
            implied = 0.5 * picofarads * 1e-12 * supply_volts ** 2 * (density if toggles is None else toggles)
            rows.append([pin, pin_net, "none" if toggles is None else f"{toggles:.4g}", f"{density:.4g} ({origin})",
                         f"{picofarads:g}", f"{supply[1] if supply else '-'} {supply_volts:g} V", mw(implied),
                         mw(instances[pad]["switching"]) if pin.endswith("/pad") else ""])
    analog = sum(instances[pad]["total"] for pad in ANALOG_PADS)
    analog_switching = sum(instances[pad]["switching"] for pad in ANALOG_PADS)
    table(f"analog pads' pins: sign-off's annotation, the timer's activity where none reaches, Liberty load ({run_name})",
          ["pin", "net", "annotated toggles/s", "timer toggles/s (origin)", "pin pF", "supply", "0.5 C V2 f mW",
           "pad's switching mW"], rows)
    table(f"analog pads in sign-off's power ({run_name})", ["item", "value"], [
        ["pads", len(ANALOG_PADS)], ["internal mW", mw(sum(instances[pad]["internal"] for pad in ANALOG_PADS))],
        ["switching mW", mw(analog_switching)], ["leakage mW", mw(sum(instances[pad]["leakage"] for pad in ANALOG_PADS))],
        ["total mW", mw(analog)], ["share of power_mw", f"{100 * analog * 1e3 / figures['power_mw']:.1f}%"],
        ["analog nets' other instances (mW)", mw(sum(instances[name]["total"] + added[name] for pad in ANALOG_PADS
                                                     for name in {load for load, _ in netlist.loads[netlist.net(pad, "pad")]}
                                                     if name != pad and not name.startswith("u_frontend")))]])



def record_sizing(run_name, instances, netlist, synthesized, database, spef, work):
    upsized = {}
    fates = collections.Counter()
    for name, cell in synthesized.items():
        final = netlist.masters.get(name)
        before, after = re.match(r"(.+)_(\d+)$", cell), re.match(r"(.+)_(\d+)$", final or "")
        # scan replacement turns a flop into its scan flop, which is no sizing
        same = before and after and re.sub(r"^sg13g2_s?", "", before[1]) == re.sub(r"^sg13g2_s?", "", after[1])
        if final is None:
            fates["not in the final database"] += 1
        elif final == cell:
            fates["unchanged"] += 1
        elif same and int(after[2]) > int(before[2]):
            upsized[name] = (cell, final)
            fates["sized up"] += 1
        elif same and int(after[2]) < int(before[2]):
            fates["sized down"] += 1
        elif same:
            fates["made a scan flop, same drive"] += 1
        else:
            fates["other function"] += 1
    table(f"synthesized cells in the final database ({run_name})", ["fate", "cells"], sorted(fates.items()))
    added_cells = collections.defaultdict(collections.Counter)
    for name, row in instances.items():
        found = re.match(r"(place|hold|wire|rebuffer|split|load_slew|input|output|max_length|eco_split_|antenna_buffer_|ANTENNA_)\d+$", name)
        if found and name not in synthesized:
            added_cells[found[1]]["count"] += 1
            added_cells[found[1]]["total"] += row["total"]
    table(f"cells that the flow's repairs added, by name ({run_name})", ["name", "cells", "total mW"],
          [[f"{prefix}N", entry["count"], mw(entry["total"])] for prefix, entry in sorted(added_cells.items())])
    (work / "upsized.txt").write_text("\n".join(sorted(upsized)) + "\n")
    run(["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts" / "power_slack.tcl")], work / "slack.log",
        {"POWER_DB": str(database), "POWER_SPEF": str(spef), "POWER_CELLS": str(work / "upsized.txt"),
         "POWER_SLACKS": str(work / "slacks.tsv")})
    slacks = {}
    for number, line in enumerate(existing(work / "slacks.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{work / 'slacks.tsv'} line {number} cannot be read")
    if set(slacks) != set(upsized):
        fail(f"the timing session found {len(slacks)} of the {len(upsized)} up-sized cells")
    bins = collections.defaultdict(lambda: {"count": 0, "total": 0.0, "cells": collections.Counter()})
    for name, slack in slacks.items():
        band = "no path" if abs(slack) > 1e20 else "over 1 ns" if slack > 1.0 else "0 to 1 ns" if slack >= 0 else "negative"
        bins[band]["count"] += 1
        bins[band]["total"] += instances[name]["total"]
        bins[band]["cells"][f"{upsized[name][0].removeprefix('sg13g2_')}>{upsized[name][1].removeprefix('sg13g2_')}"] += 1
    table(f"cells sized up since synthesis, by worst setup slack at the slow corner ({run_name})",
          ["setup slack", "cells", "total mW", "commonest changes"],
          [[band, entry["count"], mw(entry["total"]),
            " ".join(f"{change}:{count}" for change, count in entry["cells"].most_common(4))]
           for band, entry in sorted(bins.items())])



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the level")
    parser.add_argument("--results", required=True, type=Path, help="the flow's results folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power_record")
    parser.add_argument("--run", help="the run's name for every table's title; default: the sign-off folder")
    arguments = parser.parse_args()
    signoff, results, work = arguments.signoff.resolve(), arguments.results.resolve(), arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    arguments.run = arguments.run or str(arguments.signoff)

    figures = read_report(signoff)
    instances = read_instances(signoff / "power" / "instances.tsv")
    config = read_config(CONFIG)
    additions = config.get("power", {}).get("macro_mw", {})
    synthesized = synthesized_cells(results / "1_2_yosys.v")
    spef = existing(signoff / "parasitics" / "slow_1p08V_125C.spef")
    database = existing(results / "6_final.odb")
    print(f"power record of {arguments.run}: {signoff} and {results}")

    netlist = dump_netlist(database, work)
    if set(netlist.masters) != set(instances):
        only_table = sorted(set(instances) - set(netlist.masters))
        only_database = sorted(set(netlist.masters) - set(instances))
        fail(f"instances.tsv and the final database differ: {len(only_table)} only in the table "
             f"({', '.join(only_table[:3])}), {len(only_database)} only in the database ({', '.join(only_database[:3])})")
    for name, row in instances.items():
        if row["cell"] != netlist.masters[name]:
            fail(f"{name} is a {row['cell']} in instances.tsv and a {netlist.masters[name]} in the database")

    # sign-off's figures and the table's sums
    added = {name: additions.get(netlist.masters[name], 0.0) / 1e3 for name in instances}
    total = sum(row["total"] for row in instances.values()) + sum(added.values())
    rows = [[key, f"{figures[key]:.3f}"] for key in FIGURES]
    rows += [["instances.tsv total_w, with power.macro_mw", mw(total)],
             ["difference from power_mw", difference(total * 1e3, figures["power_mw"])]]
    for part in ("internal", "switching", "leakage"):
        rows.append([f"instances.tsv {part}_w", mw(sum(row[part] for row in instances.values()))])
    rows += [[f"power.macro_mw on {master}", f"{value:.3f}"] for master, value in additions.items()]
    table(f"sign-off figures ({arguments.run})", ["figure", "value"], rows)

    clocked = [plain(found[1]) for found in re.finditer(r"^GROUP clock (\S+)$",
                                                        existing(signoff / "power" / "clocks.log").read_text(), re.M)]
    if missing := [name for name in clocked if name not in instances]:
        fail(f"sign-off's clocks.log names instances that instances.tsv lacks: {', '.join(missing[:3])}")
    trees, power, unmatched = record_groups(arguments.run, figures, instances, netlist, added, clocked)
    record_activity(arguments.run, figures, instances, synthesized, config, power, work)
    record_analog_pads(arguments.run, figures, instances, netlist, added, config, signoff, database, work)
    record_sizing(arguments.run, instances, netlist, synthesized, database, spef, work)

    if unmatched:
        print(f"\nunmatched instances: {len(unmatched)}, {mw(sum(instances[name]['total'] for name in unmatched))} mW: "
              + ", ".join(unmatched[:10]))
        fail(f"{len(unmatched)} instances match no group")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"power record: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
