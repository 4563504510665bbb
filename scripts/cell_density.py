import collections
import sys

from openroad import Design, Tech

if len(sys.argv) < 2:
    sys.exit("usage: openroad -python cell_density.py DATABASE [BIN_UM]")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 8.0

# COUNT PER BIN
# Macros, taps and fill are left out. repair_timing -hold names its buffers hold<N>.
die = block.getDieArea()
columns = int(die.dx() / dbu / bin_um) + 1
rows = int(die.dy() / dbu / bin_um) + 1
area = collections.Counter()
hold = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAP", "FILL", "DECAP")):
        continue
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / dbu / bin_um), int((box.yMin() + box.yMax()) / 2 / dbu / bin_um))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    if inst.getName().startswith("hold"):
        hold[key] += 1

# MAPS
# North at the top, x rising to the right.
print(f"cell_density: {sys.argv[1]}, {bin_um} um bins, {columns} x {rows}")
print("cell area per bin, percent")
for y in reversed(range(rows)):
    print("".join(f"{min(99, round(100 * area[(x, y)] / bin_um ** 2)):3d}" for x in range(columns)))
print(f"hold buffers per bin, {sum(hold.values())} in all")
for y in reversed(range(rows)):
    print("".join(f"{min(99, hold[(x, y)]):3d}" for x in range(columns)))
