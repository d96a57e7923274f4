# ============================================================================
# gds.py : stream out the routed design with the kit's layouts
# ============================================================================

import os
import re
import sys

import pya

# klayout -rd variables
TOP = top
DEF_FILE = in_def
LEF_FILES = [os.path.abspath(path) for path in lefs.split()]
GDS_FILES = gds.split()
LAYER_MAP = layer_map
OUT_GDS = out_gds

# The SRAM layouts carry empty placeholder cells of their bit kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

errors = []

# ---------------------------------------------------------------- read the DEF
# The LEF files are named with absolute paths, since KLayout reads them
# relative to the DEF's folder, and a missing technology LEF drops every
# signal via with a warning only.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = LAYER_MAP
lefdef.lef_files = LEF_FILES
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.via_cellname_prefix = "VIA_"
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(DEF_FILE, options)
top_index = layout.cell(TOP).cell_index()

# ---------------------------------------------------------------- merge the kit's layouts
# Cells made from LEF abstracts are emptied and filled again from the GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in GDS_FILES:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(TOP)
streamed_top.copy_tree(layout.cell(TOP))

for cell in streamed.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != TOP and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# ---------------------------------------------------------------- signal vias
# Every via that the DEF's regular wiring names must come out as an instance
# of its via cell in the top cell.
with open(DEF_FILE) as handle:
    text = handle.read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if nets is None:
    errors.append("the DEF has no NETS section")
    wanted = {}
else:
    wanted = {}
    for name in re.findall(r"\)\s+([A-Za-z_]\w*)", nets.group(1)):
        if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            wanted[name] = wanted.get(name, 0) + 1

placed = {}
for instance in streamed_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.size()

for name, count in sorted(wanted.items()):
    if placed.get(name, 0) < count:
        errors.append(f"via {name}: {count} in the DEF's nets, {placed.get(name, 0)} in the layout")
print(f"gds: {sum(wanted.values())} signal vias of {len(wanted)} kinds in the DEF, "
      f"{sum(placed.values())} via instances in the layout")

# ---------------------------------------------------------------- pin labels
# The DEF reader puts a port's name on the text datatype, while LVS takes
# ports from labels on the pin datatype, so each label is copied there.
copied = 0
for name, number in METALS.items():
    source = streamed.find_layer(number, LABEL_DATATYPE)
    if source is None:
        continue
    target = streamed.layer(number, PIN_DATATYPE)
    for shape in streamed_top.shapes(source).each():
        if shape.is_text():
            streamed_top.shapes(target).insert(shape.text)
            copied += 1
print(f"gds: {copied} port labels copied to the pin datatype")
if copied == 0:
    errors.append("no port labels found")

# ---------------------------------------------------------------- write
for message in errors:
    print(f"gds: ERROR {message}")
if errors:
    sys.exit(1)
streamed.write(OUT_GDS)
print(f"gds: wrote {OUT_GDS}")
