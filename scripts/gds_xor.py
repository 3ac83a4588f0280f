#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, flattened from their top cells."""

import argparse
import sys

import klayout.db as db


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: FAIL, {path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds_xor: FAIL, {path} can't be read: {error}")
        layouts.append(layout)
        print(f"gds_xor: read {path}, top cell {top_cell(layout, path).name}, dbu {layout.dbu}")
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("gds_xor: FAIL, the database units differ")

    # Compare every layer that either file holds
    keys = set()
    for layout in layouts:
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    differing = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top_cell(layout, "").begin_shapes_rec(index))
            regions.append(region)
        xor = regions[0] ^ regions[1]
        count = xor.count()
        if count:
            differing += 1
        print(f"gds_xor: layer {layer}/{datatype} shapes {regions[0].count()} and {regions[1].count()}, XOR {count}")
    if not keys:
        sys.exit("gds_xor: FAIL, no layers found")
    if differing:
        print(f"gds_xor: FAIL, {differing} of {len(keys)} layers differ")
        return 1
    print(f"gds_xor: PASS, {len(keys)} layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
