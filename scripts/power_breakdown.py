#!/usr/bin/env python3
"""Power by group and unit"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
FLIP_FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|CKINV)")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)")

# Buffers that the clock-tree stage and the routed ECO place on the trees: the trunk, quadrant taps and roots,
# the builder's clkbuf_*, the balancing delays, the memory clock buffers and the buffers after wide gates
CLOCK_TREE = re.compile(r"(clkbuf_.+|clock_delay_\d+|memory_clock_\d+|clk_(core|rx|reg)_.+|eco_gate_buffer\d*)")
HOLD = re.compile(r"hold\d+")
TOP_CELL = re.compile(r"_\d+_")

GROUP_ORDER = ["flip-flops", "combinational cells", "clock-tree buffers", "hold buffers", "clock gates",
               "fill, tap and decap cells"]
POWER_KEYS = ("memories", "flip-flops", "other")
ROUNDING_MW = 0.005


def stop(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        stop(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        stop(f"{path}: no column {', '.join(missing)} in the header")
    index = {name: header.index(name) for name in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            stop(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line[:80]!r}")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell or " " in name or " " in cell:
            stop(f"{path}:{number}: no instance or cell name: {line[:80]!r}")
        # Internal power may be a little below zero, since Liberty tables allow it
        values = {}
        for column in COLUMNS[2:]:
            try:
                value = float(fields[index[column]])
            except ValueError:
                stop(f"{path}:{number}: {column} is not a number: {fields[index[column]]!r}")
            if not math.isfinite(value) or (value < 0 and column in ("switching_w", "leakage_w")):
                stop(f"{path}:{number}: {column} is {value}")
            values[column] = value * 1e3
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-9 + 1e-6 * values["total_w"]:
            stop(f"{path}:{number}: internal, switching and leakage power do not add up to the total")
        if name in rows:
            stop(f"{path}:{number}: {name} listed twice")
        rows[name] = (cell, values)
    if not rows:
        stop(f"{path} lists no instance")
    progress(f"{len(rows)} instances read from {path}")
    return rows


def read_reported_total(path):
    try:
        report = json.loads(read_text(path))
        value = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    except (KeyError, TypeError):
        stop(f"{path} holds no power_mw figure of the power check")
    if not isinstance(value, (int, float)):
        stop(f"{path}: power_mw is {value!r}")
    progress(f"the power check reports {value:.2f} mW in {path}")
    return float(value)


# Stated memory power of a configuration and its includes, which add up and never override each other
def read_stated_power(path, seen=None):
    seen = set() if seen is None else seen
    path = Path(path)
    if path.resolve() in seen:
        stop(f"{path} is included twice")
    seen.add(path.resolve())
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        stop(f"{path} is not TOML: {error}")
    stated = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    root = path.resolve().parent.parent
    for name in includes:
        include = next((candidate for candidate in (root / name, Path(name)) if candidate.exists()), None)
        if include is None:
            stop(f"{path} includes {name}, which is not found")
        for cell, value in read_stated_power(include, seen).items():
            if cell in stated:
                stop(f"stated power of {cell} given twice, in {path} and {include}")
            stated[cell] = value
    for cell, value in stated.items():
        if not isinstance(value, (int, float)) or value < 0:
            stop(f"{path}: stated power of {cell} is {value!r}")
    return stated


# Components of the DEF, and the cells whose output Y drives a net of USE CLOCK
def read_def(path):
    components = {}
    declared = None
    clock_drivers = set()
    section = None
    drivers = []
    clock = False
    connections = False
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                declared = int(line.split()[1])
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match[1].replace("\\", "")] = match[2]
                continue
            if section != "nets":
                continue

            # Read the connections up to the first property, then look for the net's use up to its end
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                drivers = []
                clock = False
                connections = True
                tokens = tokens[2:]
            if connections:
                for position, token in enumerate(tokens):
                    if token == "+":
                        connections = False
                        break
                    if token == "(" and position + 3 < len(tokens) and tokens[position + 3] == ")":
                        instance, pin = tokens[position + 1], tokens[position + 2]
                        if pin == "Y" and instance != "PIN":
                            drivers.append(instance.replace("\\", ""))
            if "USE" in tokens and tokens[tokens.index("USE") + 1:tokens.index("USE") + 2] == ["CLOCK"]:
                clock = True
            if tokens and tokens[-1] == ";":
                if clock:
                    clock_drivers.update(drivers)
                connections = False
    if declared is None or declared != len(components):
        stop(f"{path}: {len(components)} components read where the DEF declares {declared}")
    progress(f"{len(components)} components and {len(clock_drivers)} clock-net drivers read from {path}")
    return components, clock_drivers


def group_of(name, cell, stated):
    if cell in stated or not STANDARD_CELL.fullmatch(cell):
        return f"{cell} (own view)"
    if PHYSICAL.match(cell):
        return "fill, tap and decap cells"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLIP_FLOP.match(cell):
        return "flip-flops"
    if "." not in name and BUFFER.match(cell) and CLOCK_TREE.fullmatch(name):
        return "clock-tree buffers"
    if "." not in name and BUFFER.match(cell) and HOLD.fullmatch(name):
        return "hold buffers"
    return "combinational cells"


# A unit is the first instance below the generate scopes of the top, so that the twenty lanes of one unit count
# together. Cells with flat names belong to the top or were added in layout.
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return ("top", None) if TOP_CELL.fullmatch(name) else ("added in layout (flat names)", None)
    depth = 0
    while depth < len(parts) - 1 and re.search(r"\[\d+\]$", parts[depth]):
        depth += 1
    if depth == len(parts) - 1:
        return "top", None
    pattern = ".".join(re.sub(r"\[\d+\]$", "[*]", part) for part in parts[:depth + 1])
    return pattern, ".".join(parts[:depth + 1])


def print_table(title, header, rows, rst):
    if rst:
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}" if cell != "" else "     -")
        print()
        return
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                        for column, cell in enumerate(row)))
    print()


parser = argparse.ArgumentParser(description="Power of the sign-off power check by group and by unit")
parser.add_argument("check", help="output folder of the power check (power/instances.tsv, report.json)")
parser.add_argument("config", help="sign-off configuration that the check ran, for the stated memory power")
parser.add_argument("--def", dest="def_path", help="final DEF (default: the check's layout/final.def)")
parser.add_argument("--rst", action="store_true", help="print reStructuredText list-tables")
arguments = parser.parse_args()

check = Path(arguments.check)
rows = read_instances(check / "power" / "instances.tsv")
reported = read_reported_total(check / "report.json")
stated = read_stated_power(arguments.config)
components, clock_drivers = read_def(arguments.def_path or check / "layout" / "final.def")
problems = []

# Compare the instances with the layout
absent = sorted(set(components) - set(rows))
extra = sorted(set(rows) - set(components))
if absent:
    problems.append(f"components of the DEF missing from the power file: {len(absent)}, {absent[0]} first")
if extra:
    problems.append(f"instances of the power file not in the DEF: {len(extra)}, {extra[0]} first")
renamed = sorted(name for name in set(rows) & set(components) if rows[name][0] != components[name])
if renamed:
    problems.append(f"instances with another cell in the DEF: {len(renamed)}, {renamed[0]} first")

# Sum by group and unit
groups = {}
units = {}
scopes = {}
for name, (cell, values) in rows.items():
    group = group_of(name, cell, stated)
    unit, scope = unit_of(name)
    entry = groups.setdefault(group, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0,
                                      "total_w": 0.0})
    entry["cells"] += 1
    for column in COLUMNS[2:]:
        entry[column] += values[column]
    share = units.setdefault(unit, {"cells": 0, "memories": 0.0, "flip-flops": 0.0, "other": 0.0})
    share["cells"] += 1
    if group.endswith("(own view)"):
        share["memories"] += values["total_w"] + stated.get(cell, 0.0)
    elif group == "flip-flops":
        share["flip-flops"] += values["total_w"]
    else:
        share["other"] += values["total_w"]
    if scope:
        scopes.setdefault(unit, set()).add(scope)

# Check the clock-tree names against the nets that the layout marks as clocks
named = {name for name, (cell, _) in rows.items() if group_of(name, cell, stated) == "clock-tree buffers"}
unnamed = sorted(name for name in clock_drivers - named if BUFFER.match(components.get(name, "")))
stray = sorted(named - clock_drivers)
if unnamed:
    problems.append(f"clock-net buffers without a clock-tree name: {len(unnamed)}, {unnamed[0]} first")
if stray:
    problems.append(f"buffers with a clock-tree name on no clock net: {len(stray)}, {stray[0]} first")

# Add the stated power of each memory type
memory_groups = sorted((group for group in groups if group.endswith("(own view)")),
                       key=lambda group: -groups[group]["total_w"])
stated_rows = []
for group in memory_groups:
    cell = group.removesuffix(" (own view)")
    if cell in stated:
        stated_rows.append((f"{cell} (stated, {stated[cell]:g} mW each)", groups[group]["cells"],
                            groups[group]["cells"] * stated[cell]))
total = sum(entry["total_w"] for entry in groups.values()) + sum(row[2] for row in stated_rows)
if abs(total - reported) > ROUNDING_MW:
    problems.append(f"the groups add up to {total:.3f} mW, not the {reported:.3f} mW that the check reports")
unit_total = sum(share[key] for share in units.values() for key in POWER_KEYS)
if abs(unit_total - total) > ROUNDING_MW:
    problems.append(f"the units add up to {unit_total:.3f} mW, not the {total:.3f} mW of the groups")

# Print the tables
group_rows = []
for group in memory_groups + [group for group in GROUP_ORDER if group in groups]:
    entry = groups[group]
    group_rows.append([group, entry["cells"], f"{entry['internal_w']:.2f}", f"{entry['switching_w']:.2f}",
                       f"{entry['leakage_w']:.2f}", f"{entry['total_w']:.2f}",
                       f"{100 * entry['total_w'] / total:.1f}"])
for label, cells, power in stated_rows:
    group_rows.append([label, cells, "", "", "", f"{power:.2f}", f"{100 * power / total:.1f}"])
group_rows.append(["total", len(rows), "", "", "", f"{total:.2f}", "100.0"])
print_table("Power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total", "share (%)"],
            group_rows, arguments.rst)

unit_rows = []
for unit, share in sorted(units.items(), key=lambda item: -sum(item[1][key] for key in POWER_KEYS)):
    power = sum(share[key] for key in POWER_KEYS)
    copies = len(scopes[unit]) if unit in scopes else ""
    unit_rows.append([unit, copies, share["cells"], f"{share['memories']:.2f}", f"{share['flip-flops']:.2f}",
                      f"{share['other']:.2f}", f"{power:.2f}", f"{100 * power / total:.1f}"])
unit_rows.append(["total", "", len(rows), "", "", "", f"{total:.2f}", "100.0"])
print_table("Power by unit (mW)", ["unit", "instances", "cells", "memories", "flip-flops", "other cells", "total",
                                   "share (%)"], unit_rows, arguments.rst)

for problem in problems:
    print(f"power_breakdown: {problem}", file=sys.stderr)
if problems:
    sys.exit(1)
progress(f"groups and units add up to the check's {reported:.2f} mW within {ROUNDING_MW} mW")
