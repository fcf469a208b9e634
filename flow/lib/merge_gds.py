import sys

import pya

# MERGE
# The routed DEF is read over the LEF views, and each cell's LEF view is then replaced
# by its layout from the kit's GDS. The LEF files are given with full paths, because the
# technology's LEF list counts from the DEF's folder.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = lyt.rsplit("/", 1)[0] + "/" + options.lefdef_config.map_file.rsplit("/", 1)[-1]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
replaced = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    for name in sorted(used - replaced):
        if library.has_cell(name):
            target = layout.cell(name)
            target.clear()
            target.copy_tree(library.cell(name))
            replaced.add(name)

# Every instantiated cell that a LEF described must now have its own layout.
missing = sorted(name for name in used - replaced if not name.startswith("VIA"))
print(f"merge: {len(replaced)} of {len(used)} placed cells replaced by their layout")
if missing:
    print("merge: no layout for " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
