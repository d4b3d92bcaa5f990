#!/usr/bin/env python3
"""Check that the tile GDS carries the partition's own layout in every placement."""

import argparse
import re
import struct
import sys
from collections import Counter

BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
BOUNDARY = 0x08
PATH = 0x09
SREF = 0x0A
AREF = 0x0B
TEXT = 0x0C
SNAME = 0x12
BOX = 0x2D
ELEMENTS = {BOUNDARY: "boundary", PATH: "path", SREF: "sref", AREF: "aref", TEXT: "text", BOX: "box"}


def fail(message):
    print(f"HANDOFF_GDS FAIL: {message}")
    sys.exit(1)


def ascii_value(data):
    return data.rstrip(b"\0").decode("ascii", "replace")


def read_structures(path):
    """Element counts and references of every structure, by name."""
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    structures = {}
    current = None
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            # the stream may be padded with zeros after ENDLIB
            break
        payload = data[position + 4:position + length]
        position += length
        if record == BGNSTR:
            current = None
        elif record == STRNAME:
            current = ascii_value(payload)
            structures[current] = {"elements": Counter(), "references": Counter()}
        elif record == ENDSTR:
            current = None
        elif record in ELEMENTS and current is not None:
            structures[current]["elements"][ELEMENTS[record]] += 1
        elif record == SNAME and current is not None:
            structures[current]["references"][ascii_value(payload)] += 1
    if not structures:
        fail(f"{path} holds no structure")
    return structures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_gds")
    parser.add_argument("lane_gds")
    parser.add_argument("--top", default="spmv_tile")
    parser.add_argument("--cell", default="spmv_lane")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--allow-empty", default="", metavar="PATTERN",
                        help="referenced structures that may have no layout, as the flow's GDS_ALLOW_EMPTY")
    args = parser.parse_args()

    tile = read_structures(args.tile_gds)
    lane = read_structures(args.lane_gds)
    for name, structures, path in ((args.top, tile, args.tile_gds), (args.cell, tile, args.tile_gds),
                                   (args.cell, lane, args.lane_gds)):
        if name not in structures:
            fail(f"{path} has no structure {name}")

    placed = tile[args.top]["references"][args.cell]
    if placed != args.instances:
        fail(f"{args.top} places {args.cell} {placed} times, expected {args.instances}")

    merged = tile[args.cell]
    own = lane[args.cell]
    print(f"{args.cell} in {args.tile_gds}: {dict(merged['elements'])}, "
          f"{sum(merged['references'].values())} references to {len(merged['references'])} structures")
    print(f"{args.cell} in {args.lane_gds}: {dict(own['elements'])}")

    # An abstract holds at most an outline and pin shapes, and no placed cells.
    if merged["elements"]["sref"] + merged["elements"]["aref"] == 0 or merged["elements"]["boundary"] == 0:
        fail(f"{args.cell} in {args.tile_gds} holds no placed cells or no shapes, an abstract or an empty cell")
    if merged["elements"] != own["elements"]:
        fail(f"{args.cell} in {args.tile_gds} differs from {args.lane_gds}, so the tile merged another partition layout")

    # every reference must resolve, or a cell would stream out empty
    unresolved = sorted({name for structure in tile.values() for name in structure["references"]} - set(tile))
    allowed = [name for name in unresolved if args.allow_empty and re.fullmatch(args.allow_empty, name)]
    dangling = [name for name in unresolved if name not in allowed]
    if dangling:
        fail(f"{len(dangling)} referenced structures are missing from {args.tile_gds}: {', '.join(dangling[:5])}")
    if allowed:
        print(f"referenced without layout, as allowed: {', '.join(allowed)}")

    print(f"HANDOFF_GDS PASS: {args.top} places {placed} copies of the partition's layout, "
          f"{len(tile)} structures, every other reference resolved")


if __name__ == "__main__":
    main()
