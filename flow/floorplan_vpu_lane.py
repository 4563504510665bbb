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
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def tcl(command):
    design.evalTclString(command)


def area_um2(master):
    return um(master.getWidth()) * um(master.getHeight())


def instances_of(master_name):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == master_name), key=lambda i: i.getName())


# CELL AND MACRO AREA
# Scan flops are already in the netlist, so the count is the one the utilization target names.
logic = [i for i in block.getInsts() if not i.getMaster().isBlock()]
rams = instances_of(plan.RAM)
regfiles = instances_of(plan.REGFILE)
if len(rams) != 2 or len(regfiles) != 4:
    sys.exit(f"floorplan: expected 2 {plan.RAM} and 4 {plan.REGFILE}, found {len(rams)} and {len(regfiles)}")
cell_area = sum(area_um2(i.getMaster()) for i in logic)
macro_area = sum(area_um2(i.getMaster()) for i in rams + regfiles)

# OUTLINE
# The die is 1.3 times taller than wide. It grows in steps that keep rows and tracks
# aligned under R0 and MY until the core holds the cells and macros at 53%.
margin = plan.LANE_MARGIN
if plan.LANE_OUTLINE:
    width, height = (float(v) for v in plan.LANE_OUTLINE.split())
else:
    width = plan.snap_down(((cell_area + macro_area) / plan.LANE_UTILIZATION / plan.LANE_ASPECT) ** 0.5,
                           plan.LANE_STEP_X)
    while True:
        height = plan.snap(width * plan.LANE_ASPECT, plan.LANE_STEP_Y)
        core_area = (width - 2 * margin) * (height - 2 * margin)
        if (cell_area + macro_area) / core_area <= plan.LANE_UTILIZATION:
            break
        width += plan.LANE_STEP_X
core = (margin, margin, width - margin, height - margin)
utilization = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))

tcl(f"initialize_floorplan -site {plan.SITE} -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
tcl(f"source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
print(f"floorplan: die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {100 * utilization:.1f}%")


# MACROS
# The macros stand in one block at the east edge, so that the logic keeps the rest of the core
# and every macro pin faces cells. From the east: the outer data memory macro (pins west), the
# bank channel with the bank's own logic, the inner data memory macro mirrored (pins east), and
# the register bank column back to back with it (pins west, toward the operand queues).
def place(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


ram_w, ram_h = um(rams[0].getMaster().getWidth()), um(rams[0].getMaster().getHeight())
rf_w, rf_h = um(regfiles[0].getMaster().getWidth()), um(regfiles[0].getMaster().getHeight())
middle = (core[1] + core[3]) / 2

ram_y = plan.snap(middle - ram_h / 2, plan.MACRO_STEP_Y)
outer_x = plan.snap_down(core[2] - ram_w, plan.MACRO_STEP_X)
inner_x = plan.snap_down(outer_x - plan.RAM_CHANNEL - ram_w, plan.MACRO_STEP_X)
place(rams[1], "R0", outer_x, ram_y)
place(rams[0], "MY", inner_x, ram_y)

column = plan.REGFILE_PITCH * (len(regfiles) - 1) + rf_h
rf_x = plan.snap_down(inner_x - rf_w, plan.MACRO_STEP_X)
rf_y = plan.snap(middle - column / 2, plan.MACRO_STEP_Y)
for index, inst in enumerate(regfiles):
    place(inst, "R0", rf_x, rf_y + index * plan.REGFILE_PITCH)

for inst in rams + regfiles:
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})"
          f" to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")

# KEEP-OUTS
# Cells stay out of each macro's halo. The bank channel is left open to the bank's cells.
halo = to_dbu(plan.MACRO_HALO)
for inst in rams + regfiles:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# TAPS
# Rows in the bank channel are 8.64 um long between the halos, so the minimum row width is set
# below that to keep them.
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {plan.MACRO_HALO} -halo_width_y {plan.MACRO_HALO} -row_min_width {2 * plan.MACRO_HALO}")

# SPINE EDGE PINS
# One order, read from the generated list, serves the R0 and MY instances alike.
ordered = []
with open("flow/pins_vpu_lane.txt") as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 2 and fields[0] in plan.LANE_PIN_LAYERS:
            ordered.append((fields[0], fields[1]))

signal_ports = {b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
listed = {name for _, name in ordered}
missing = signal_ports - listed - {"clk"}
extra = listed - signal_ports
if missing or extra:
    sys.exit(f"floorplan: pin order out of date (missing {sorted(missing)[:8]}, extra {sorted(extra)[:8]}); "
             f"run 'make pins LEVEL=vpu_lane'")

span_low, span_high = core[1] + 1.0, core[3] - 1.0
step = (span_high - span_low) / len(ordered)
# A pin is as tall as its layer's wire: M2 takes 0.018 um (its rectangle-only rule allows no
# other width, and the top's router found no access to 0.024 um M2 pins, DRT-0073), M4 0.024 um.
for index, (layer, name) in enumerate(ordered):
    y = span_low + (index + 0.5) * step
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{0 {y:.3f}}} "
        f"-pin_size {{{plan.LANE_PIN_DEPTH} {plan.LANE_PIN_WIDTH[layer]}}} -force_to_die_boundary -placed_status")

# CLOCK TAP
# The clock pin is the tap of the top's H-tree: M5, mid-height. Its x is moved to the register
# centroid once the cells are placed. Its width, 0.12 um, is one of M5's widths in the technology
# LEF's width table: at 0.096 um, an even multiple of M5's minimum width, the deck's M5.W.3 marked
# both of its ends.
tap_x = plan.snap((rf_x + core[0]) / 2, 0.048) + 0.012
tcl(f"place_pin -pin_name clk -layer {plan.LANE_CLOCK_LAYER} -location {{{tap_x:.3f} {height / 2:.3f}}} "
    f"-pin_size {{0.12 0.4}} -placed_status")

design.writeDb(target)
