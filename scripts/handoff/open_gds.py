# ============================================================================
# open_gds.py  Hand-off GDS opened in KLayout
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs, from klayout -rd
# ----------------------------------------------------------------------------

# gds_file, design, lef_file (whose SIZE the outline is compared with) and
# allow_empty, a pattern of cells that the kit ships without layout.
with open(lef_file) as handle:
    match = re.search(r"MACRO\s+" + design + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
if match is None:
    print(f"FAILED  {gds_file}: no SIZE for {design} in {lef_file}")
    sys.exit(1)
width, height = float(match.group(1)), float(match.group(2))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [design]:
    problems.append(f"top cells {tops}")

# Shapes beyond the outline open cleanly but can touch the neighbours in
# the chip, so they are reported as a warning.
top = layout.cell(design)
box = top.dbbox() if top is not None else pya.DBox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    print(f"Warning: {gds_file}: shapes reach {box}, beyond the LEF's 0,0;{width},{height} um")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    problems.append(f"{len(unexpected)} cells without layout, first {unexpected[0]}")

layers = len(layout.layer_indexes())
detail = (f"{layout.cells()} cells, {layers} layers, outline {box.width():.3f} x {box.height():.3f} um "
          f"in the LEF's {width} x {height} um, {len(empty)} kit abstracts without layout")
if problems:
    print(f"FAILED  {gds_file}: " + "; ".join(problems) + f" ({detail})")
    sys.exit(1)
print(f"OPENED  {gds_file}: {detail}")
