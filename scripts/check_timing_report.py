#!/usr/bin/env python3
"""Limits of the timing report against the open items"""

import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_rx", "clk_reg")

# Open item that stands for each limit of the report, by the limit's name
KEYS = {"worst setup slack over all modes and corners": "routed_setup"}
for mode in MODES:
    for corner in CORNERS:
        KEYS[f"hold slack {mode} {corner}"] = f"hold_{mode}_{corner}"
for clock in CLOCKS:
    for corner in CORNERS:
        KEYS[f"clock skew func {clock} {corner}"] = f"skew_{clock}"
    KEYS[f"insertion delay {clock} port registers SS"] = f"insertion_{clock}"
for mode in MODES[1:]:
    for corner in CORNERS:
        KEYS[f"clock skew {mode} all trees {corner}"] = f"skew_{mode}"
KEYS["starting utilization"] = "starting_utilization"
KEYS["outline ratio of core width to height"] = "outline_ratio"
KEYS["routed standard cells"] = "routed_cells"
KEYS["hold-buffer area share"] = "hold_buffer_share"
KEYS["SLVT share of cells"] = "slvt_share"

# Path classes of the worst hold endpoints
CLASSES = ("scan_shift", "scan_enable", "register", "capture", "port_input", "synchronizer", "memory_write",
           "memory_read", "clock_gate_enable", "output_port", "reset_removal")

LIMIT_LINE = re.compile(
    r"(?P<verdict>PASS|FAIL) (?P<name>.+?) (?P<value>-?[0-9]+(?:\.[0-9]+)?|n/a)(?: (?:ps|%))?, "
    r"limit (?:at least |at most )?-?[0-9.]+(?: to -?[0-9.]+)?(?: (?:ps|%))?$"
)

report_path, pending_path = sys.argv[1], sys.argv[2]
release = sys.argv[3:] == ["--release"]

# Under the release bars no miss may stand open, so the open items are not read
with open(pending_path) as pending:
    listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
if release:
    print(f"timing: release bars, the open items of {pending_path} are not taken")
    listed = set()

try:
    with open(report_path) as report:
        lines = report.read().splitlines()
except OSError as error:
    print(f"timing: {error}")
    sys.exit(1)
if "Limits" not in lines:
    print(f"timing: no Limits section in {report_path}")
    sys.exit(1)

failed = 0
broken = 0
seen = set()
for line in lines[lines.index("Limits") + 1:]:
    if not line.strip():
        continue
    match = LIMIT_LINE.match(line)
    key = KEYS.get(match["name"]) if match else None
    if key is None or match["name"] in seen:
        print(f"timing: unparsed limit line: {line}")
        broken += 1
        continue
    seen.add(match["name"])
    text = line.partition(" ")[2]
    if match["verdict"] == "PASS":
        print(f"timing: {text}")
    elif key in listed:
        print(f"timing: FAIL {text}, open as {key} in {pending_path}")
    else:
        print(f"timing: FAIL {text}, {key} NOT LISTED")
        failed += 1
absent = sorted(set(KEYS) - seen)
for name in absent:
    print(f"timing: limit missing from the report: {name}")


def section(title):
    """Lines of a section after its title and column heading, up to the next blank line"""
    starts = [index for index, line in enumerate(lines) if line.startswith(title)]
    if not starts:
        return None
    body = []
    for line in lines[starts[0] + 2:]:
        if not line.strip():
            break
        body.append(line)
    return body


# Each mode and corner names the endpoint that sets its worst hold slack, with the same slack as the timing table
hold_slack = {}
for line in section("Timing by mode and corner") or []:
    fields = line.split()
    if len(fields) == 7:
        hold_slack[(fields[0], fields[1])] = fields[4]
endpoints = {}
endpoint_lines = section("Worst hold endpoint by mode and corner")
if endpoint_lines is None:
    print("timing: no section 'Worst hold endpoint by mode and corner'")
    broken += 1
for line in endpoint_lines or []:
    fields = line.split()
    if len(fields) != 6 or fields[3] not in CLASSES or (fields[0], fields[1]) in endpoints:
        print(f"timing: unparsed worst hold endpoint line: {line}")
        broken += 1
        continue
    mode, corner, slack, path_class, endpoint, startpoint = fields
    endpoints[(mode, corner)] = fields
    if slack != hold_slack.get((mode, corner)):
        print(f"timing: worst hold endpoint of {mode} {corner} has {slack} ps, the timing table "
              f"{hold_slack.get((mode, corner), 'nothing')}")
        broken += 1
        continue
    print(f"timing: worst hold {mode} {corner} {slack} ps, {path_class}, {startpoint} to {endpoint}")
unnamed = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in endpoints]
for name in unnamed:
    print(f"timing: no worst hold endpoint for {name}")
print(f"timing: {len(seen)} limits read, {failed} missed and not listed, {len(absent) + len(unnamed)} missing, "
      f"{broken} unparsed")
sys.exit(1 if failed or broken or absent or unnamed else 0)
