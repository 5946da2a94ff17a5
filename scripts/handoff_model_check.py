#!/usr/bin/env python3
# usage: scripts/handoff_model_check.py MODEL REFERENCE SCRATCH PACKAGE...
import json
import re
import subprocess
import sys
from pathlib import Path

CELL = "coax_frontend"


def fail(message):
    print(f"handoff check: FAIL model: {message}")
    sys.exit(1)


# ports by name, each with its direction and bit indices (None for a scalar)
def reference_ports(path):
    ports = {}
    with open(path) as reference:
        for line in reference:
            fields = line.split()
            if fields[:2] != ["pin", CELL] or fields[4] in ("power", "ground"):
                continue
            match = re.fullmatch(r"(.+)\[(\d+)\]", fields[2])
            if match:
                direction, bits = ports.setdefault(match.group(1), (fields[3], set()))
                bits.add(int(match.group(2)))
            else:
                ports[fields[2]] = (fields[3], None)
    if not ports:
        fail(f"reference {path} has no pins of {CELL}")
    return ports


def describe(bits):
    return f"[{max(bits)}:{min(bits)}]" if bits else "a scalar"


def model_ports(tree):
    variables = []
    types = {}
    modules = 0

    def walk(node):
        nonlocal modules
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                types[node["addr"]] = node
            if node.get("type") == "MODULE" and node.get("name") == CELL:
                modules += 1
                for statement in node.get("stmtsp", []):
                    if statement.get("type") == "VAR" and statement.get("direction", "NONE") != "NONE":
                        variables.append(statement)
            for value in node.values():
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(tree)
    if modules != 1:
        fail(f"{modules} modules named {CELL}")
    ports = {}
    for variable in variables:
        bits = None
        bounds = types.get(variable.get("dtypep"), {}).get("range")
        if bounds:
            high, low = sorted((int(bound) for bound in bounds.split(":")), reverse=True)
            bits = set(range(low, high + 1))
        ports[variable["name"]] = (variable["direction"].lower(), bits)
    return ports


def main():
    if len(sys.argv) < 4:
        fail("usage: handoff_model_check.py MODEL REFERENCE SCRATCH PACKAGE...")
    model, reference, scratch = sys.argv[1:4]
    packages = sys.argv[4:]
    expected = reference_ports(reference)

    # the model is elaborated with the packages it imports, as a user reads it
    command = ["verilator", "--json-only", "-Wno-fatal", "--Mdir", scratch,
               "--top-module", CELL, *packages, model]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr.strip())
        fail(f"verilator cannot read {model}")
    trees = list(Path(scratch).glob("*.tree.json"))
    if len(trees) != 1:
        fail(f"verilator wrote {len(trees)} trees into {scratch}")
    found = model_ports(json.loads(trees[0].read_text()))

    problems = []
    for name, (direction, bits) in expected.items():
        if name not in found:
            problems.append(f"port {name} is missing")
            continue
        if found[name][0] != direction:
            problems.append(f"port {name} is {found[name][0]}, the front end's LEF has {direction}")
        if found[name][1] != bits:
            problems.append(f"port {name} is {describe(found[name][1])}, the front end's LEF has {describe(bits)}")
    for name in found:
        if name not in expected:
            problems.append(f"port {name} is not in the front end's LEF")
    for problem in problems:
        print(f"handoff check: {problem}")
    if problems:
        fail(model)
    print(f"handoff check: PASS model {Path(model).name}, {len(found)} ports of {CELL}")


if __name__ == "__main__":
    main()
