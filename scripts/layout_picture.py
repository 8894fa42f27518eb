# writes a PNG of a placed or routed DEF: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd png=Y.png
# standard cells in blue, spare cells in orange, SRAM macros in grey, the die outline in black
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef
# macro sizes from the LEF files, since the reader gives the cells no outline
sizes = {}
for lef in lef_files[1:]:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
die = picture.layer(3, 0)
spares = picture.layer(4, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(("sg13g2_", "RM_IHPSG13")) or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[name]
    if name.startswith("RM_IHPSG13"):
        target = macros
    elif str(instance.property("name")).startswith("spare_"):
        target = spares
    else:
        target = cells
    outline = pya.Box(0, 0, int(round(width / source.dbu)), int(round(height / source.dbu)))
    canvas.shapes(target).insert(outline.transformed(instance.cplx_trans))
canvas.shapes(die).insert(pya.Box(top.bbox()))

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
styles = {1: (0x3050b0, 1), 2: (0x909090, 0), 3: (0x000000, 1), 4: (0xff8000, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    colour, dither = styles[props.source_layer]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(png, 1600, 820)
