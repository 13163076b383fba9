# Outline from the measured cell area
import math
import re
import sys

import odb

settings = {}
with open(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk") as file:
    for line in file:
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = float(match.group(2)) if re.match(r"^[0-9.]+$", match.group(2)) else match.group(2)

# Measure the cells and the SRAMs
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
cell_area = 0.0
blocked_area = settings["KEEPOUT_SIZE"] ** 2
halo = settings["MACRO_HALO"]
for inst in block.getInsts():
    master = inst.getMaster()
    width = master.getWidth() / units
    height = master.getHeight() / units
    if master.isBlock():
        blocked_area += (width + 2 * halo) * (height + halo)
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area += width * height

# Apply the formula
# The core keeps a 3:2 shape and gives TARGET_UTILIZATION of the area left by the SRAMs, their
# halos on the edges without pins and the keep-out:
#   W * H = CELL_AREA / U + SRAM_AREA + HALO_AREA + KEEPOUT_AREA,  W = 1.5 * H
# H is rounded up to whole rows of 3.78 um, and W to 2.4 um, which is a whole number of 0.48 um
# sites and puts W / 60, the TopMetal1 pitch of the power grid, on the 0.005 um grid.
target = settings["TARGET_UTILIZATION"]
core_area = cell_area / target + blocked_area
height = math.ceil(math.sqrt(core_area / 1.5) / 3.78) * 3.78
width = math.ceil(1.5 * height / 2.4) * 2.4
print(f"cell area {cell_area:.0f} um2, SRAMs with halos and keep-out {blocked_area:.0f} um2")
print(f"CORE_WIDTH  = {width:.2f}")
print(f"CORE_HEIGHT = {height:.2f}")
print(f"planned cell area {settings['CELL_AREA_PLAN']:.0f} um2 gives "
      f"{math.sqrt((settings['CELL_AREA_PLAN'] / target + blocked_area) / 1.5) * 1.5:.0f} x "
      f"{math.sqrt((settings['CELL_AREA_PLAN'] / target + blocked_area) / 1.5):.0f} um")
