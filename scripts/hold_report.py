#!/usr/bin/env python3
"""Hold report from the timing report"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")

# Path classes of the timing report: name, endpoint pins and startpoints
CLASSES = {
    "scan_shift": ("scan shift", "SI of a scan flip-flop", "the chain's previous flip-flop or a ``scan_in`` port"),
    "scan_enable": ("scan enable", "SE of a scan flip-flop", "``scan_en``"),
    "register": ("register to register", "D of a flip-flop", "a flip-flop or memory, in ``func`` and ``shift``"),
    "capture": ("capture", "D of a flip-flop", "a flip-flop or memory, in ``capture``"),
    "port_input": ("port input", "D of a flip-flop", "an input port"),
    "synchronizer": ("synchronizer", "D of a synchronizer's first stage", "any"),
    "memory_write": ("memory write pin", "``wen_in``, ``wdata_in``, ``waddr_in``, ``wmask_in``", "any"),
    "memory_read": ("memory read pin", "``ren_in``, ``raddr_in``", "any"),
    "clock_gate_enable": ("clock-gate enable", "ENA or SE of a clock gate", "any"),
    "output_port": ("output port", "an output port", "any"),
    "reset_removal": ("reset removal", "asynchronous reset or set of a flip-flop", "any"),
}


def stop(message):
    print(f"hold_report: {message}")
    sys.exit(1)


def section(lines, title):
    for index, line in enumerate(lines):
        if line.startswith(title):
            return lines[index + 1:]
    stop(f"no section '{title}' in the timing report")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"no commit found ({error})")
    return head + (", with uncommitted changes to tracked files" if changes else "")


parser = argparse.ArgumentParser(description="Hold report from the timing report")
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--source", default="", help="a sentence on the run that the report comes from")
arguments = parser.parse_args()
report_path, output_path = arguments.report, arguments.output
try:
    with open(report_path) as report:
        lines = report.read().splitlines()
except OSError as error:
    stop(str(error))

# Read the database and check that the report is not older than it
database = next((line.split(": ", 1)[1] for line in lines if line.startswith("Database: ")), None)
if database is None:
    stop("the timing report names no database")
if not os.path.exists(database):
    stop(f"the database {database} of the timing report is gone")
if os.path.getmtime(database) > os.path.getmtime(report_path):
    stop(f"{report_path} is older than {database}; run make timing-report first")
parasitics = next((line.split(": ", 1)[1] for line in lines if line.startswith("Parasitics: ")), "not stated")
with open(database, "rb") as database_file:
    database_hash = hashlib.sha256(database_file.read()).hexdigest()

# Read hold slack, TNS and failing endpoints for each mode and corner
rows = {}
for line in section(lines, "Timing by mode and corner")[1:]:
    fields = line.split()
    if len(fields) != 7:
        break
    mode, corner, _, _, slack, tns, failures = fields
    rows[(mode, corner)] = (slack, tns, failures)
absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in rows]
if absent:
    stop(f"no hold figures for {', '.join(absent)}")

# Read the endpoint that sets each worst hold slack, and the worst path of each class
endpoints = {}
for line in section(lines, "Worst hold endpoint by mode and corner")[1:]:
    fields = line.split()
    if len(fields) != 6:
        break
    mode, corner, slack, path_class, endpoint, startpoint = fields
    if path_class not in CLASSES:
        stop(f"unknown path class in: {line}")
    if slack != rows.get((mode, corner), ("",))[0]:
        stop(f"the worst hold endpoint of {mode} {corner} has {slack} ps, the timing table {rows.get((mode, corner))}")
    endpoints[(mode, corner)] = (path_class, endpoint, startpoint)
absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in endpoints]
if absent:
    stop(f"no worst hold endpoint for {', '.join(absent)}")
by_class = {}
for line in section(lines, "Worst hold path by mode, corner and class")[1:]:
    fields = line.split()
    if len(fields) < 4:
        break
    mode, corner, path_class = fields[:3]
    if path_class not in CLASSES:
        stop(f"unknown path class in: {line}")
    if fields[3:] == ["not", "timed"]:
        by_class[(mode, corner, path_class)] = None
    elif len(fields) == 6:
        by_class[(mode, corner, path_class)] = fields[3]
    else:
        stop(f"unparsed class line: {line}")
for mode in MODES:
    for corner in CORNERS:
        named = [key for key in by_class if key[:2] == (mode, corner)]
        if len(named) != 10:
            stop(f"{len(named)} path classes for {mode} {corner} in the timing report, not 10")

# Read the hold buffers, one set for the whole database
buffers = {}
for line in section(lines, "Hold buffers"):
    if not line.strip():
        break
    match = re.match(r"(.+?)\s{2,}(\S+)$", line)
    if match:
        buffers[match[1]] = match[2]
for name in ("hold buffers", "hold buffer area (um2)", "standard-cell area (um2)", "area share (%)"):
    if buffers.get(name, "n/a") == "n/a":
        stop(f"no figure '{name}' in the timing report")

# Read the verdicts and limits
verdicts = {}
limit_text = {}
for line in section(lines, "Limits"):
    match = re.match(r"(PASS|FAIL) (hold slack \S+ \S+|hold-buffer area share) .*, limit (.+)$", line)
    if match:
        verdicts[match[2]] = match[1]
        limit_text[match[2].split()[0]] = match[3]
needed = [f"hold slack {mode} {corner}" for mode in MODES for corner in CORNERS] + ["hold-buffer area share"]
absent = [name for name in needed if name not in verdicts]
if absent:
    stop(f"no limit lines for {', '.join(absent)}")


def paragraph(words):
    return textwrap.fill(words, width=100, break_on_hyphens=False, break_long_words=False)


def result(name):
    return "met" if verdicts[name] == "PASS" else "missed"


# Write the report
share = buffers["area share (%)"]
text = [
    "Hold report",
    "===========",
    "",
    paragraph(f"This report was generated by scripts/hold_report.py from the timing report {report_path}. It covers "
              f"the database {database} (sha256 {database_hash}) at commit {commit()}. Parasitics are "
              f"{parasitics[0].lower() + parasitics[1:]}." + (f" {arguments.source}" if arguments.source else "")),
    "",
    paragraph(f"Hold slack must be {limit_text['hold']} in every mode at every corner, and the hold buffers may take "
              f"{limit_text['hold-buffer']} of the standard-cell area. A failing endpoint is counted once over all "
              "path groups."),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Mode",
    "     - Corner",
    "     - Worst hold slack (ps)",
    "     - Hold TNS (ps)",
    "     - Failing endpoints",
    "     - Hold-buffer share (%)",
    "     - Set by",
    "     - Result",
]
for mode in MODES:
    for corner in CORNERS:
        slack, tns, failures = rows[(mode, corner)]
        text += [
            f"   * - ``{mode}``",
            f"     - {corner}",
            f"     - {slack}",
            f"     - {tns}",
            f"     - {failures}",
            f"     - {share}",
            f"     - {CLASSES[endpoints[(mode, corner)][0]][0]}",
            f"     - {result(f'hold slack {mode} {corner}')}",
        ]

# Name the path behind each worst slack
text += [
    "",
    paragraph("Each worst slack is set by the path below. Endpoints and startpoints are pins of the final netlist, "
              "and a class names the role of the endpoint pin."),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Mode",
    "     - Corner",
    "     - Slack (ps)",
    "     - Class",
    "     - Endpoint",
    "     - Startpoint",
]
for mode in MODES:
    for corner in CORNERS:
        path_class, endpoint, startpoint = endpoints[(mode, corner)]
        text += [
            f"   * - ``{mode}``",
            f"     - {corner}",
            f"     - {rows[(mode, corner)][0]}",
            f"     - {CLASSES[path_class][0]}",
            f"     - ``{endpoint}``",
            f"     - ``{startpoint}``",
        ]
if any(path_class == "scan_shift" for path_class, _, _ in endpoints.values()):
    text += [
        "",
        paragraph("The scan flip-flops' library times hold at SI whatever the level of SE, so the chain links are "
                  "timed in ``func`` as well as in ``shift`` and ``capture``, and a mode in which they set the worst "
                  "slack shows the same figure as the scan modes."),
    ]

# Give the worst slack of each class in every mode and corner
scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
text += [
    "",
    paragraph("The worst hold slack of each path class, in ps, shows what each mode times. A class whose paths a "
              "mode's constants or exceptions switch off is not timed there. The timing report names each path."),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Class",
] + [f"     - ``{mode}`` {corner}" for mode, corner in scenes]
for path_class in CLASSES:
    if path_class == "capture":
        continue
    name = CLASSES[path_class][0]
    if path_class == "register":
        name += ", capture in ``capture``"
    figures = []
    for mode, corner in scenes:
        key = "capture" if path_class == "register" and mode == "capture" else path_class
        figures.append(by_class.get((mode, corner, key)) or "not timed")
    text += [f"   * - {name}"] + [f"     - {figure}" for figure in figures]
text += [
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Class",
    "     - Endpoint pins",
    "     - Startpoints",
]
for name, pins, starts in CLASSES.values():
    text += [f"   * - {name}", f"     - {pins}", f"     - {starts}"]
text += [
    "",
    paragraph("The hold-buffer share is one figure for the whole database, since one set of buffers serves every "
              f"mode and corner. It counts the {buffers['hold buffers']} instances named ``hold*``, with "
              f"{buffers['hold buffer area (um2)']} um² of {buffers['standard-cell area (um2)']} um² of standard "
              f"cells, and the limit is {result('hold-buffer area share')}."),
]
os.makedirs(os.path.dirname(output_path) or ".", exist_ok=True)
with open(output_path, "w") as output:
    output.write("\n".join(text) + "\n")
print(f"hold_report: wrote {output_path}")
missed = [name for name, verdict in verdicts.items() if verdict == "FAIL"]
print(f"hold_report: {len(verdicts) - len(missed)} of {len(verdicts)} hold limits met")
