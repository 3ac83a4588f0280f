#!/usr/bin/env python3
"""Splice the nets of a metal-only change into the base DEF"""

import argparse
import re
import sys


def say(text):
    print(f"splice: {text}", flush=True)


def sections(lines, name):
    """Start and end line of a DEF section"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"splice: no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines"""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                sys.exit(f"splice: unparsed line {line.strip()[:80]}")
            current = match.group(1)
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice: entry {current} has no end")
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    say(f"{len(changed)} changed nets from {args.changed}")

    # Take the changed nets from the routed DEF
    routed_nets, _ = entries(routed, *sections(routed, "NETS"))
    base_start, base_end = sections(base, "NETS")
    base_nets, base_order = entries(base, base_start, base_end)
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"splice: changed net {name} is missing from {args.routed}")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(routed_nets[name]).split("+")[0]))
        if pins > 1 and "ROUTED" not in "".join(routed_nets[name]):
            sys.exit(f"splice: changed net {name} has {pins} pins and no wires")
    new_nets = [name for name in changed if name not in base_nets]

    # Add the vias that the router defined
    base_via_start, base_via_end = sections(base, "VIAS")
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    base_vias, _ = entries(base, base_via_start, base_via_end)
    routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
    used = set()
    for name in changed:
        used.update(re.findall(r"\b(\S+)\s*(?:;|$)", "".join(routed_nets[name])))
    new_vias = [name for name in routed_via_order if name not in base_vias and name in used]
    for name in base_vias:
        if name in routed_vias and routed_vias[name] != base_vias[name]:
            sys.exit(f"splice: via {name} differs between the DEFs")

    # Write the base with the changed nets replaced in place and the new ones appended
    nets_body = []
    for name in base_order:
        nets_body.extend(routed_nets[name] if name in changed else base_nets[name])
    for name in new_nets:
        nets_body.extend(routed_nets[name])
    vias_body = base[base_via_start + 1:base_via_end]
    for name in new_vias:
        vias_body.extend(routed_vias[name])
    output = (base[:base_via_start] + [f"VIAS {len(base_vias) + len(new_vias)} ;\n"] + vias_body
              + base[base_via_end:base_start] + [f"NETS {len(base_nets) + len(new_nets)} ;\n"] + nets_body
              + base[base_end:])

    with open(args.output, "w") as file:
        file.writelines(output)
    say(f"replaced {len(changed) - len(new_nets)} nets, added {len(new_nets)} nets and {len(new_vias)} vias, "
        f"wrote {args.output}")


if __name__ == "__main__":
    main()
