"""GDS of a routed level: its DEF with every cell an instance of its own layout.

Run in KLayout: klayout -zz -r flow/gds.py -rd def=... -rd lyt=... -rd lefs="..." -rd cells="..."
-rd blocks="..." -rd empty="REGEX" -rd out=...
"""
import os
import re
import sys

import pya


def words(name):
    return [os.path.abspath(word) for word in globals().get(name, "").split()]


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
config = options.lefdef_config

# The technology LEF holds the via definitions. Its path is given whole, since
# a relative one counts from the DEF's folder, and the DEF's vias would then be
# dropped with a warning alone.
config.lef_files = words("lefs")
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()
print(f"gds: {top.name} read from the DEF, {layout.cells()} cells")

# Cell layouts: the kit's first, then the partitions', whose copies of the
# kit's cells are the same and replace them.
for path in words("cells"):
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in words("blocks"):
    layout.read(path, block_options)

# Only the design's own tree is kept.
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(globals().get("empty", "") or "^$")
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, first {' '.join(sorted(missing)[:10])}")

vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA"))
print(f"gds: {len(list(top.each_child_cell()))} cells under {top.name}, {vias} of them vias")
if vias == 0:
    fail("the DEF's vias are missing")

# No time stamps, so that the same layout always gives the same file, which the
# level above checks against the partition's own sign-off run.
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(os.path.abspath(out), writer)
print(f"gds: wrote {out}")
