"""Stream the final DEF to GDS with klayout, merging the kit's cell layouts."""
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
] + [os.path.join(platform, "lef", "fakeram7_2048x39.lef")]
# Every cell is read as an empty placeholder (mode 2 writes no LEF geometry) and the kit's GDS
# fills the standard cells below. The SRAM has no layout in the kit, so its cell stays empty for
# the chip to fill with the memory's own layout. Mode 1 would copy the LEF's pins and
# obstructions into it, and drc would then read them as drawn metal.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
for vt in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The SRAM has no layout in the kit; every other cell must have one.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")

# The SRAM placeholder must stay empty
sram = layout.cell("fakeram7_2048x39")
if sram is None or not sram.is_empty():
    sys.exit("the SRAM cell fakeram7_2048x39 is missing or holds shapes")

top = [cell for cell in layout.top_cells() if cell.name == os.environ.get("DESIGN", "sse_core")]
if len(top) != 1:
    sys.exit("no single top cell")

# The DEF reader puts the block's pins on the pin datatype alone, which the kit's deck does not
# read as metal, and the routed wire covers only the inner end of each pin. The pins are drawn
# as metal too, so that a chip wire that meets a pin anywhere connects.
drawn = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top[0].shapes(index)
    top[0].shapes(metal).insert(shapes)
    drawn += shapes.size()
if not drawn:
    sys.exit("no pin shapes in the top cell")
layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
