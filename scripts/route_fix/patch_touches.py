#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# patch_touches.py  Router patches that touch or overlap a supply shape
# ------------------------------------------------------------------------------
"""Find the detailed router's patch rectangles that touch a supply shape.

The router adds patch rectangles (RECT in a net's DEF routing) after it
routes a net. On run r10 one M4 patch of net _000956_ shared a 1 nm edge
with the M4 landing of a VSS via stack; the router reported no violation,
and the sign-off router check reported a short. This script reads the DEF
and the supply boxes that special_boxes.tcl wrote, and lists every signal
net with a patch that overlaps or abuts a supply box on its layer, with the
boxes that it meets, as "net layer xmin ymin xmax ymax" lines.

It reads only patch rectangles; wire segments and vias are not compared.
Exit status: 0 with no touch, 1 with touches listed, 2 when an input
cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict

BIN = 2000  # database units per index bin


def read_special(path):
    boxes = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 2 or header[0] != "units":
            raise ValueError(f"{path}: no units line")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            layer, x0, y0, x1, y1, net = fields
            boxes[layer].append((int(x0), int(y0), int(x1), int(y1), net))
    return boxes


def index(boxes):
    grid = defaultdict(list)
    for layer, items in boxes.items():
        for item in items:
            x0, y0, x1, y1, _ = item
            for bx in range(x0 // BIN, x1 // BIN + 1):
                for by in range(y0 // BIN, y1 // BIN + 1):
                    grid[(layer, bx, by)].append(item)
    return grid


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(path):
    """Yield (net, layer, box) for every RECT in the NETS section."""
    in_nets = False
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                return
            if not in_nets:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for part in re.split(r"\b(?=NEW\s)|(?=\+\s*ROUTED)", stripped):
                if "RECT" not in part:
                    continue
                words = part.replace("+", " ").split()
                if "NEW" in words:
                    layer = words[words.index("NEW") + 1]
                elif "ROUTED" in words:
                    layer = words[words.index("ROUTED") + 1]
                else:
                    raise ValueError(f"{path}: RECT without a layer: {stripped!r}")
                point = POINT.search(part)
                rect = RECT.search(part)
                if not point or not rect or "*" in point.groups():
                    raise ValueError(f"{path}: unparsed RECT: {stripped!r}")
                x, y = int(point.group(1)), int(point.group(2))
                dx0, dy0, dx1, dy1 = map(int, rect.groups())
                yield net, layer, (x + dx0, y + dy0, x + dx1, y + dy1)
    raise ValueError(f"{path}: no END NETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("special_boxes")
    parser.add_argument("--out", required=True, help="list of touches")
    args = parser.parse_args()
    try:
        grid = index(read_special(args.special_boxes))
        found = []
        count = 0
        for net, layer, (x0, y0, x1, y1) in patches(args.def_file):
            count += 1
            seen = set()
            for bx in range(x0 // BIN, x1 // BIN + 1):
                for by in range(y0 // BIN, y1 // BIN + 1):
                    for item in grid.get((layer, bx, by), ()):
                        sx0, sy0, sx1, sy1, supply = item
                        if item in seen:
                            continue
                        seen.add(item)
                        if x0 <= sx1 and sx0 <= x1 and y0 <= sy1 and sy0 <= y1:
                            found.append((net, layer, sx0, sy0, sx1, sy1, supply, (x0, y0, x1, y1)))
    except (OSError, ValueError) as error:
        print(f"patch_touches: {error}", file=sys.stderr)
        return 2
    if count == 0:
        print("patch_touches: no patch rectangles in the DEF", file=sys.stderr)
        return 2
    with open(args.out, "w") as stream:
        for net, layer, sx0, sy0, sx1, sy1, supply, patch in found:
            stream.write(f"{net} {layer} {sx0} {sy0} {sx1} {sy1}\n")
            print(f"patch_touches: {net} patch {patch} on {layer} meets {supply} box "
                  f"({sx0}, {sy0}, {sx1}, {sy1})")
    print(f"patch_touches: {count} patch rectangles read, {len(found)} touch a supply shape")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
