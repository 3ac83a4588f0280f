#!/usr/bin/env python3
"""Limits of the timing report against the open items"""

import sys

report_path, pending_path = sys.argv[1], sys.argv[2]

# Open item that stands for each limit of the report
KEYS = {
    "worst setup slack": "routed_setup",
    "worst hold slack": "routed_hold",
    "hold-buffer area share": "hold_buffer_share",
    "SLVT share": "slvt_share",
}

with open(pending_path) as pending:
    listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}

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
seen = set()
for line in lines[lines.index("Limits") + 1:]:
    if not line.strip():
        continue
    verdict, _, text = line.partition(" ")
    key = next((value for name, value in KEYS.items() if text.startswith(name)), None)
    if verdict not in ("PASS", "FAIL") or key is None:
        print(f"timing: unparsed limit line: {line}")
        sys.exit(1)
    seen.add(key)
    if verdict == "PASS":
        print(f"timing: {text}")
    elif key in listed:
        print(f"timing: {text}, open in {pending_path}")
    else:
        print(f"timing: {text}, NOT LISTED")
        failed += 1
if seen != set(KEYS.values()):
    print(f"timing: limits missing from the report: {sorted(set(KEYS.values()) - seen)}")
    sys.exit(1)
sys.exit(1 if failed else 0)
