# GDS of jibe_sq: the final DEF streamed with the kit's layer map, merged with the kit's cell layouts

import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


design = os.environ.get("DESIGN_NAME", "jibe_sq")
build_dir = os.environ.get("BUILD_DIR", f"build/{design}")
platform_dir = os.environ["PLATFORM_DIR"]
layout_def = os.environ.get("FINAL_DEF", f"{build_dir}/6_final.def")
output = os.environ.get("FINAL_GDS", f"{build_dir}/6_final.gds")
lef_files = [os.environ["PLATFORM_TECH_LEF"]]
lef_files += os.environ["SC_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
# The register-file banks come with a LEF and no layout, so they stay as empty cells.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeregfile_.*"))

# Technology and layer map
# The LEF paths are given in full: the ones in the kit's technology file count
# from the DEF's folder, and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    fail(f"{layout_def} has no cell {design}")

# Cell layouts
# The LEF abstracts of the cells are dropped and the kit's layouts take their
# place, cell by cell under the same names. Via cells stay as the DEF drew them.
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in gds_files:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

empty = []
for cell in streamed.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allow_empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

streamed.write(output)
print(f"gds: wrote {output}, {streamed.cells()} cells")
