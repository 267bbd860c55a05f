# GDS merge

import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py FINAL.def OUTPUT.gds")
def_file, gds_file = sys.argv[1:]
pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
kit_views = os.environ.get("MACRO_VIEWS", "build/flow/kit")
macros = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Refuse metal fill
# The platform's layer table sends the DEF's fill shapes to the wrong layers, and this flow adds none.
with open(def_file) as handle:
    for line in handle:
        if line.startswith("FILLS") and line.split()[1] != "0":
            sys.exit(f"gds: {def_file} has metal fill, which this merge does not map")

# Read the DEF with the platform's layer table and every LEF given by full path
# The table's own LEF list counts from the DEF's folder, and vias are lost without a warning when it misses.
technology = db.Technology()
technology.load(platform + "/sky130hd.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/sky130_fd_sc_hd.tlef", platform + "/lef/sky130_fd_sc_hd_merged.lef"] + [
    f"{kit_views}/{macro}.lef" for macro in macros
]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace each cell's abstract by its drawn layout
sources = [pdk + "/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"] + [
    f"{pdk}/sky130_sram_macros/gds/{macro}.gds" for macro in macros
]
drawn = set()
for source in sources:
    library = db.Layout()
    library.read(source)
    drawn.update(cell.name for cell in library.each_cell())
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(source, replace)
    print(f"gds: merged {source}")

# Stop on a placed cell that has no drawn layout
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in drawn and not name.startswith("VIA_"):
        missing.add(name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {sorted(missing)[0]}")

# Copy the pin shapes of the top cell from datatype 16 to drawing (20)
# Wires of a parent layout would otherwise stop short of shapes that exist only as pins.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawing")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(drawn)} drawn cells available, {top.child_cells()} cell kinds placed")
