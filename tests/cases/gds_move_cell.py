# =============================================================================
# gds_move_cell.py    GDS copy with one standard cell moved
# =============================================================================

import os
import sys

import pya

base_gds  = os.environ["BASE_GDS"]
moved_gds = os.environ["MOVED_GDS"]
top_name  = os.environ.get("TOP", "dlf_top")

# Ten placement sites to the east
shift_um = 4.6

layout = pya.Layout()
layout.read(base_gds)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{base_gds} has no top cell {top_name}")

# The first standard cell by name, and its instance lowest and furthest west
candidates = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__"):
        candidates.setdefault(name, []).append(instance)
if not candidates:
    sys.exit(f"{top_name} holds no sky130_fd_sc_hd__ cell")
cell_name = min(candidates)
instance  = min(candidates[cell_name], key=lambda item: (item.trans.disp.y, item.trans.disp.x))

before = instance.dcplx_trans.disp
instance.transform(pya.DTrans(shift_um, 0))
after = instance.dcplx_trans.disp

layout.write(moved_gds)
print(f"moved {cell_name} from ({before.x:.3f}, {before.y:.3f}) to ({after.x:.3f}, {after.y:.3f}) um, "
      f"{shift_um} um east, in {moved_gds}")
