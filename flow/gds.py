# GDS of a routed level: its DEF streamed with the platform's layer map, the cells', SRAMs' and
# blocks' layouts in place of their abstracts, and every pin shape copied to its layer's label
# datatype, where the layout versus schematic check looks for the pins' names.
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
level = os.environ["FLOW_LEVEL"]
extra = os.environ.get("GDS_EXTRA", "").split()
extra_lefs = os.environ.get("GDS_LEFS", "").split()

# Layouts of everything the DEF places
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
for path in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_*.gds"))):
    name = os.path.basename(path)
    own = os.path.join(platform, "gds", name)
    sources.append(own if os.path.exists(own) else path)
sources += extra
libraries = []
for path in sources:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Abstracts: the technology and cells from the platform, SRAMs and blocks from their own views
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for path in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))):
    own = os.path.join(platform, "lef", os.path.basename(path))
    lefs.append(own if os.path.exists(own) else path)
lefs += extra_lefs

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# Pin shapes (datatype 2) also on the label datatype (25) of the same layer
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    label = layout.layer(info.layer, 25)
    shapes = top.shapes(index)
    for shape in shapes.each():
        top.shapes(label).insert(shape)
        copied += 1
print("gds: %s from %d layouts, %d pin shapes copied to the label datatype" % (level, len(libraries), copied))

# The SRAMs' own bit-cell kit has empty cells by design; any other empty cell lost its layout.
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index() and "_BITKIT_" not in cell.name]
if missing:
    sys.stderr.write("gds: cells without a layout: %s\n" % " ".join(missing[:10]))
    sys.stderr.flush()
    os._exit(1)
layout.write(os.environ["GDS_OUT"])
