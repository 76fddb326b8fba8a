# Slice GDS stream

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
macro_names = macros.split()

# Read the DEF with the platform's layer map. Every LEF is named by its full
# path, because the technology file's LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
lef_files = [name for name in lef_files if "SRAM" not in name]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace each standard cell's LEF view with its layout
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
gds_files = [name for name in gds_files if "SRAM" not in name]
replaced = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"gds: took cells from {gds}")

# Leave each SRAM empty, since the kit draws none; checks take it as a black box by its LEF pins
for name in macro_names:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        replaced.add(name)
        print(f"gds: {name} left empty")

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - replaced if not name.startswith("VIA"))
if missing:
    print(f"gds: no layout for {', '.join(missing)}")
    sys.exit(1)

# Copy the pin shapes of the top cell onto the drawn metal, so that the pins
# are metal for the DRC deck and for the wires of the top
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(drawn).insert(shapes)
print(f"gds: {pins} pin shapes copied to the drawn layers")

# Write zero dates into the library and structure headers, so that the same
# layout always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out} with {len(replaced & used)} cell layouts")
