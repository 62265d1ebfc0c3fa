import glob
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = globals()["level"]
def_file = globals()["def"]
out_file = globals()["out"]
macro_gds = [os.path.abspath(path) for path in globals().get("macro_gds", "").split()]
abstract_dir = os.path.abspath(globals().get("abstract_dir", "."))

# the register files ship no layout and stay empty boxes, as sign-off treats them
EMPTY_ALLOWED = re.compile(r"^fakeregfile_")

# LEF files named absolutely, because the technology file counts its own from the DEF's folder
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
if level == "lsq_top":
    lef_files.append(os.path.join(abstract_dir, "lsq_bank.lef"))

masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {level}")

# the LEF views of the cells give way to their layouts
cleared = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
        cleared.append(cell.name)

for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in path:
        layout.read(path)

# a hardened partition comes in whole; its cells of the kit are the ones read above
for path in macro_gds:
    partition = db.Layout()
    partition.read(path)
    for source in partition.top_cells():
        target = layout.cell(source.name)
        if target is None:
            continue
        target.clear()
        target.copy_tree(source)
        for instance in target.each_inst():
            name = layout.cell(instance.cell_index).name
            kit_name = re.sub(r"\$\d+$", "", name)
            if kit_name != name and "_ASAP7_75t_" in kit_name and layout.has_cell(kit_name):
                instance.cell_index = layout.cell(kit_name).cell_index()

missing = [name for name in cleared if layout.cell(name).is_empty() and not EMPTY_ALLOWED.match(name)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# only the design's own tree is written
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(level).copy_tree(top)

# no time stamps, so that a rebuild gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(out_file, options)
print(f"gds: {out_file} with {output.cells()} cells")
