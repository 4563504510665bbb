import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def tcl(command):
    design.evalTclString(command)


lanes = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "vpu_lane"}
if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
    sys.exit(f"floorplan: expected u_lane0..3, found {sorted(lanes)}")
lane = lanes["u_lane0"].getMaster()
lane_w, lane_h = um(lane.getWidth()), um(lane.getHeight())

# SPINE WIDTH
# Every wire that runs north past the south lane pair: the nets on the south lanes' pins
# (a broadcast net once) and the coprocessor and DMA buses from the foot to mid-height.
lane_nets = set()
for name in ("u_lane0", "u_lane2"):
    for iterm in lanes[name].getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() == "clk":
            continue
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        lane_nets.add(net.getName())
foot = [b for b in block.getBTerms() if b.getName().startswith(("cp_", "dma_"))]
wires = len(lane_nets) + len(foot)

# Share of each layer's tracks left to the spine's vertical buses, after local wiring, straps and the tree
layers = {"M3": (0.036, 0.30), "M5": (0.048, 0.50), "M7": (0.064, 0.70)}
per_um = sum(share / pitch for pitch, share in layers.values())
needed = wires / per_um
spine_w = plan.snap_up(plan.SPINE_WIDTH, plan.LANE_STEP_X)
print(f"spine: {len(lane_nets)} lane nets and {len(foot)} foot wires pass the south lanes: {wires} wires")
for name, (pitch, share) in layers.items():
    print(f"spine: {name} {spine_w / pitch:.0f} tracks, {share:.0%} for the buses, "
          f"{wires * (share / pitch) / per_um:.0f} wires")
print(f"spine: {needed:.1f} um needed, {spine_w:.3f} um planned")
reserve = max(0.0, (needed - spine_w) / 2)
if reserve > 0:
    print(f"spine: M7 tracks reserved over {reserve:.1f} um of each lane's spine-side strip")

# OUTLINE
# The north lanes sit a whole number of M8 strap pitches above the south lanes, so that the
# top's via stacks land on the same lane power pins in every instance.
channel, mesh_pitch = plan.mesh(lane_h)
width = 2 * lane_w + spine_w
height = 2 * lane_h + channel
# The core stops a margin short of the die, so that no rail lies on the die's edge
margin = plan.LANE_MARGIN
tcl(f"initialize_floorplan -site {plan.SITE} -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{margin} {margin} {width - margin:.3f} {height - margin:.3f}}}")
tcl("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
print(f"floorplan: die {width:.3f} x {height:.3f} um, lanes {lane_w:.3f} x {lane_h:.3f} um, "
      f"spine {spine_w:.3f} um, channel {channel:.3f} um")

# LANES
# West lanes are mirrored about the spine axis so that every spine edge faces the spine.
north_y = lane_h + channel
east_x = lane_w + spine_w
placement = {
    "u_lane0": (0.0, 0.0, "MY"),
    "u_lane1": (0.0, north_y, "MY"),
    "u_lane2": (east_x, 0.0, "R0"),
    "u_lane3": (east_x, north_y, "R0"),
}
for name, (x, y, orient) in placement.items():
    inst = lanes[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (to_dbu(x), to_dbu(y)):
        sys.exit(f"floorplan: {name} landed at ({um(box.xMin())}, {um(box.yMin())})")

halo = 1.08
for inst in lanes.values():
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
                          box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))

# TAPS
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo} -halo_width_y {halo} -row_min_width 14")

# SOUTH EDGE PINS
# The host core abuts the west half of the spine's foot, the DMA switch the east half, and the
# clocks, resets, ring and test pins take the middle.
segments = {"west": [], "middle": [], "east": []}
current = None
with open("flow/pins_vpu_top.txt") as handle:
    for line in handle:
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "group":
            current = segments[fields[1]]
        else:
            current.append((fields[0], fields[1]))

ports = {b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
listed = {name for pins in segments.values() for _, name in pins}
if ports != listed:
    sys.exit(f"floorplan: pin order out of date (missing {sorted(ports - listed)[:8]}, "
             f"extra {sorted(listed - ports)[:8]}); run 'make pins LEVEL=vpu_top'")

spine_x0, spine_x1 = lane_w + 2.0, lane_w + spine_w - 2.0
middle_w = (spine_x1 - spine_x0) * len(segments["middle"]) / len(listed)
middle_x0 = (spine_x0 + spine_x1 - middle_w) / 2
bounds = {"west": (spine_x0, middle_x0), "middle": (middle_x0, middle_x0 + middle_w),
          "east": (middle_x0 + middle_w, spine_x1)}
tracks = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
# M7 pins take M7's minimum width: at 0.064 um, twice that width, the deck's M7.W.3 marked them
# (make signoff at 93de91f). On M3 and M5, 0.064 um is no multiple of the minimum width.
pin_width = {"M3": 0.064, "M5": 0.064, "M7": 0.032}
for segment, pins in segments.items():
    low, high = bounds[segment]
    step = (high - low) / len(pins)
    for index, (layer, name) in enumerate(pins):
        offset, pitch = tracks[layer]
        x = offset + plan.snap(low + (index + 0.5) * step - offset, pitch)
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} 0}} "
            f"-pin_size {{{pin_width[layer]} 0.5}} -force_to_die_boundary -placed_status")

design.writeDb(target)
