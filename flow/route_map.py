import bisect
import collections
import re
import sys

from openroad import Design, Tech

# Usage: openroad -python flow/route_map.py DATABASE DRC_REPORT [BIN_UM]
# Prints the router's violations per layer, on a grid of bins over the block, and by distance
# from the nearest vertical supply strap on the block's top supply layer.
database, report = sys.argv[1], sys.argv[2]
step = float(sys.argv[3]) if len(sys.argv) > 3 else 8.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# SUPPLY STRAPS
strap_layer = "M5"
straps = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != strap_layer or box.getDY() <= box.getDX():
                continue
            straps.add((box.xMin() + box.xMax()) / 2 / dbu)
straps = sorted(straps)
if not straps:
    sys.exit(f"route_map: no {strap_layer} straps in {database}")
half_pitch = min(b - a for a, b in zip(straps, straps[1:])) / 2

# VIOLATIONS
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
bins = collections.Counter()
layers = collections.Counter()
kinds = collections.Counter()
near = collections.defaultdict(collections.Counter)
kind = None
count = 0
with open(report) as handle:
    for line in handle:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = pattern.search(line)
        if not match:
            continue
        x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
        layer = match.group(5)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        index = bisect.bisect_left(straps, x)
        distance = min(abs(x - straps[j]) for j in (index - 1, index) if 0 <= j < len(straps))
        bins[(int(x // step), int(y // step))] += 1
        layers[layer] += 1
        kinds[kind] += 1
        near[min(int(distance / 0.1), int(half_pitch / 0.1))][layer] += 1
        count += 1
if count == 0:
    sys.exit(f"route_map: no violation read from {report}")

print(f"violations read: {count}")
print("by kind: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))

print(f"\nby distance from the nearest {strap_layer} strap ({len(straps)} straps, half pitch {half_pitch:.3f} um)")
print("distance (um)   count  share  uniform  M2 M3 M4 M5")
for index in sorted(near):
    total = sum(near[index].values())
    width = min(0.1, half_pitch - 0.1 * index)
    print(f"{0.1 * index:4.1f}-{0.1 * index + width:4.2f}  {total:8d} {100 * total / count:5.1f}% {100 * width / half_pitch:6.1f}%  "
          + " ".join(str(near[index][layer]) for layer in ("M2", "M3", "M4", "M5")))

print(f"\nper {step:g} um bin, north at the top, x and y of the bin's corner in um")
columns = max(i for i, _ in bins) + 1
rows = max(j for _, j in bins) + 1
print("       " + " ".join(f"{i * step:5.0f}" for i in range(columns)))
for j in reversed(range(rows)):
    print(f"{j * step:6.0f} " + " ".join(f"{bins[(i, j)]:5d}" for i in range(columns)))
