# Top GDS stream

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
slice_gds = globals().get("slice_gds", "")
if not slice_gds or not os.path.isfile(slice_gds) or os.path.getsize(slice_gds) == 0:
    print(f"gds: no slice GDS at '{slice_gds}'; the top is never streamed with the slice's abstract")
    sys.exit(1)

# Read the DEF with the platform's layer map and every LEF by its full path, since the
# technology file names its LEF relative to the folder of the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files.append(os.path.abspath(slice_lef))
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

# Replace each cell's LEF view with its layout from the cell libraries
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

# Read the slice's GDS into the top under its own name. Cells that the top already holds
# (the library cells and vias) are kept, so that the slice's instances use the same ones.
abstract = layout.cell("mdf_slice")
abstract.name = "mdf_slice_abstract"
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(os.path.abspath(slice_gds), options)
layout_cell = layout.cell("mdf_slice")
if layout_cell is None:
    print(f"gds: {slice_gds} holds no cell mdf_slice")
    sys.exit(1)
slices = [instance for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]
if not slices:
    print("gds: the top DEF places no mdf_slice")
    sys.exit(1)
for instance in slices:
    instance.cell_index = layout_cell.cell_index()
layout.delete_cell(abstract.cell_index())
replaced.add("mdf_slice")
print(f"gds: took mdf_slice from {slice_gds} for {len(slices)} instances")

used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
# Vias are drawn from the LEF and DEF and need no layout of their own
missing = sorted(name for name in used - replaced if not name.startswith("VIA_"))
if missing:
    print(f"gds: no layout for {', '.join(missing)}")
    sys.exit(1)

# Write zero dates into the library and structure headers, so that the same
# layout always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out} with {len(replaced & used)} cell layouts")
