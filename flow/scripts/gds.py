import glob
import os

import pya

platform = os.path.abspath(platform)  # noqa: F821 (set by -rd)

# LAYER MAP AND LEF
# The technology file names its LEF relative to the DEF's folder, so every LEF is given by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeram_32x46.lef")]

# CELL LAYOUTS
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)  # noqa: F821

# The SRAM has no drawn layout in the platform, so it stays an empty cell that sign-off reads as a
# black box, instead of carrying the pin shapes of its LEF.
sram = layout.cell("fakeram_32x46")
if sram is not None:
    sram.clear_shapes()

top = layout.top_cell()
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.name != "fakeram_32x46" and cell.cell_index() != top.cell_index()
]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

# No time stamp, so the same database always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save_options)  # noqa: F821
print(f"gds: {out} written, top cell {top.name}, {layout.cells()} cells")  # noqa: F821
