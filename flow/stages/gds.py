import os
import re
import sys

import pya

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))

# READ THE DEF
# The technology file gives the layer map. The LEFs are named here with
# their full paths, because the technology file's own paths count from the
# DEF's folder and the vias would go missing without a word.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(source, options)  # noqa: F821
top_cell = design.cell(top)  # noqa: F821

# The DEF reader leaves a LEF outline in every cell; those are replaced by the
# real layouts, while the vias it built stay.
for cell in design.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in layouts.split():  # noqa: F821
    design.read(path)

result = pya.Layout()
result.dbu = design.dbu
result.create_cell(top).copy_tree(design.cell(top))  # noqa: F821

# CHECKS
allowed = re.compile(empty) if empty else None  # noqa: F821
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:  # noqa: F821
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            faults += 1
for cell in result.top_cells():
    if cell.name != top:  # noqa: F821
        print(f"gds: {cell.name} is not placed under {top}")  # noqa: F821
        faults += 1

result.write(out)  # noqa: F821
print(f"gds: wrote {out} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if faults else 0)
