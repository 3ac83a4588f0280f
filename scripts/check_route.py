#!/usr/bin/env python3
"""Router violations against the open items"""

import os
import re
import sys

reports, pending_path = sys.argv[1], sys.argv[2]

# Take the report of the last detailed route: the ECO's where it routed again
candidates = [os.path.join(reports, name) for name in ("eco_drc.rpt", "route_drc.rpt")]
present = [path for path in candidates if os.path.isfile(path)]
if not present:
    print(f"route: no router report in {reports}")
    sys.exit(1)
report = max(present, key=os.path.getmtime)

# Count the violations by type and layer
counts = {}
with open(report) as text:
    lines = text.read().splitlines()
for index, line in enumerate(lines):
    if not line.startswith("violation type:"):
        if line.strip() and not re.match(r"\s+(srcs|bbox)", line):
            print(f"route: unparsed line {index + 1} of {report}: {line}")
            sys.exit(1)
        continue
    kind = line.split(":", 1)[1].strip()
    layer = ""
    for follow in lines[index + 1:index + 3]:
        found = re.search(r"on Layer (\S+)", follow)
        if found:
            layer = found.group(1)
    counts[(kind, layer)] = counts.get((kind, layer), 0) + 1

total = sum(counts.values())
for (kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"route: {count:6d} {kind} on {layer}")
print(f"route: {total} router violations in {report}")

with open(pending_path) as pending:
    listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
if total and "router_violations" not in listed:
    print("route: router violations NOT LISTED")
    sys.exit(1)
if total:
    print(f"route: router violations open in {pending_path}")
sys.exit(0)
