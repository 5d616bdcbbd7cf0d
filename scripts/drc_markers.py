#!/usr/bin/env python3
"""Router marker counts"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=20.0)
args = parser.parse_args()

# Read the markers
markers = []
current = None
pattern_box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
with open(args.report) as report:
    for line in report:
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "srcs": []}
        elif line.startswith("srcs:"):
            current["srcs"] = line.split(":", 1)[1].split()
        elif line.startswith("bbox"):
            match = pattern_box.match(line)
            if not match:
                sys.exit(f"drc_markers: FAIL, unparsed line: {line}")
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
            markers.append(current)
            current = None
        else:
            sys.exit(f"drc_markers: FAIL, unparsed line: {line}")
if current is not None:
    sys.exit("drc_markers: FAIL, the last marker has no box")
print(f"drc_markers: {len(markers)} markers in {args.report}")

# Count by type and layer
by_kind = collections.Counter((m["layer"], m["type"]) for m in markers)
for (layer, kind), count in sorted(by_kind.items(), key=lambda item: -item[1])[:25]:
    print(f"  {layer:4s} {kind:28s} {count}")

# Count supply and pin markers
def is_supply(source):
    return source in ("net:VDD", "net:VSS")


supply = [m for m in markers if any(is_supply(s) for s in m["srcs"])]
print(f"drc_markers: {len(supply)} with VDD or VSS as a source, by layer and type:")
for (layer, kind), count in collections.Counter((m["layer"], m["type"]) for m in supply).most_common(6):
    print(f"  {layer:4s} {kind:28s} {count}")

# Count by module of the first signal net
modules = collections.Counter()
for marker in markers:
    signals = [s for s in marker["srcs"] if s.startswith("net:") and not is_supply(s)]
    if not signals:
        modules["(supply only)"] += 1
        continue
    path = signals[0][4:].replace("\\", "").split("/")[:-1][:3]
    modules["/".join(re.sub(r"\[\d+\]", "[*]", part) for part in path) or "(top)"] += 1
print("drc_markers: by module of the first signal net:")
for module, count in modules.most_common(8):
    print(f"  {count:6d} {module}")

# Count by tile
tiles = collections.Counter((int(m["x"] // args.tile), int(m["y"] // args.tile)) for m in markers)
print(f"drc_markers: {len(tiles)} tiles of {args.tile:g} um hold markers; the densest:")
for (column, row), count in tiles.most_common(12):
    print(f"  x {column * args.tile:6.1f} y {row * args.tile:6.1f}: {count}")
rows = collections.Counter(int(m["y"] // args.tile) for m in markers)
print("drc_markers: by row of tiles, south to north:")
print("  " + " ".join(f"{rows.get(r, 0)}" for r in range(0, 18)))
columns = collections.Counter(int(m["x"] // args.tile) for m in markers)
print("drc_markers: by column of tiles, west to east:")
print("  " + " ".join(f"{columns.get(c, 0)}" for c in range(0, 5)))
