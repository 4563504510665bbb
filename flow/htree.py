import math
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
site_w, row_h = int(0.054 * dbu), int(0.27 * dbu)
TRUNK_STEP = 60.0
DRIVER = "BUFx16f_ASAP7_75t_L"
REPEATER = "BUFx12f_ASAP7_75t_L"


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"htree: no master {name}")
    return found


def buffer(name, cell, x, y, input_net, output_net):
    inst = odb.dbInst_create(block, master(cell), name)
    width = inst.getMaster().getWidth()
    inst.setLocation(int(x - width / 2) // site_w * site_w, int(y) // row_h * row_h)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output_net)
    return inst


# The tree's nets are clock nets: typed so, the parasitics estimate gives them the clock wire's RC
# and not the signal wire's, whose resistance (0.0323 kohm/um) is 2.6 times that of M6 and M7,
# where they are routed (flow/htree_guides.tcl). Left as signal nets, the tree stage put the taps
# 45.2 ps later at SS than the routed top did (runs/tap_estimate.rst).
def net(name):
    created = odb.dbNet_create(block, name)
    created.setSigType("CLOCK")
    return created


clock = block.findBTerm("clk").getNet()
lanes = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "vpu_lane"}
taps = {name: inst.findITerm("clk") for name, inst in lanes.items()}
tap_xy = {}
for name, iterm in taps.items():
    box = iterm.getBBox()
    tap_xy[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

# GEOMETRY
# The trunk runs up the spine axis to the middle of the channel between the lane rows, where the
# bar turns west and east to the taps' x, and each end feeds the north and the south tap.
south_top = lanes["u_lane0"].getBBox().yMax()
north_bottom = lanes["u_lane1"].getBBox().yMin()
centre_x = (lanes["u_lane0"].getBBox().xMax() + lanes["u_lane2"].getBBox().xMin()) // 2
centre_y = (south_top + north_bottom) // 2
west_x, east_x = tap_xy["u_lane0"][0], tap_xy["u_lane2"][0]
print(f"htree: centre ({centre_x / dbu:.3f}, {centre_y / dbu:.3f}) um, taps at x {west_x / dbu:.3f} and "
      f"{east_x / dbu:.3f} um")
if abs((centre_x - west_x) - (east_x - centre_x)) > site_w:
    print("htree: warning, the taps are not symmetric about the spine axis")

# SINKS OF THE SPINE
# Everything on the clock net but the lanes is moved to the spine branch.
spine_sinks = [iterm for iterm in clock.getITerms() if iterm.getInst().getName() not in lanes]
for iterm in list(clock.getITerms()):
    iterm.disconnect()

# TRUNK
steps = max(1, math.ceil(centre_y / dbu / TRUNK_STEP))
previous = clock
for index in range(1, steps):
    output = net(f"clk_trunk_{index}")
    buffer(f"clk_trunk_buf_{index}", REPEATER, centre_x, centre_y * index // steps, previous, output)
    previous = output

bar = net("clk_bar")
buffer("clk_centre_buf", DRIVER, centre_x, centre_y - 2 * row_h, previous, bar)
spine = net("clk_spine")
buffer("clk_spine_buf", REPEATER, centre_x, centre_y + 2 * row_h, previous, spine)
for iterm in spine_sinks:
    iterm.connect(spine)

# BAR AND STUBS
for side, x, north, south in (("west", west_x, "u_lane1", "u_lane0"), ("east", east_x, "u_lane3", "u_lane2")):
    middle = net(f"clk_bar_{side}")
    buffer(f"clk_bar_buf_{side}", DRIVER, (centre_x + x) // 2, centre_y, bar, middle)
    stub = net(f"clk_tap_{side}")
    buffer(f"clk_tap_buf_{side}", DRIVER, x, centre_y, middle, stub)
    taps[north].connect(stub)
    taps[south].connect(stub)

tree_nets = [n.getName() for n in block.getNets() if n.getName().startswith(("clk_trunk", "clk_bar", "clk_tap"))]
tree_nets.append(clock.getName())
with open(os.path.join(os.environ["B"], "htree_nets.txt"), "w") as handle:
    handle.write("\n".join(tree_nets) + "\n")
print(f"htree: {steps - 1} trunk repeaters, {len(spine_sinks)} spine sinks moved to clk_spine")
design.writeDb(target)
