import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x32.lef")]
for extra in globals().get("block_lefs", "").split(","):
    if extra:
        lefs.append(extra)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

# The supply grid covers the whole die at this scale, so it is left out, and so is the
# signal routing where routing=0, which leaves the cells, macros and lanes visible.
options.lefdef_config.produce_special_routing = False

# With outlines=1 only the outlines of cells, SRAMs and lanes are drawn, under the overlay.
outlines = globals().get("outlines", "0") == "1"
if outlines:
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE (1999/0)"

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)

# OVERLAY
# Each line of the overlay file is "clock x1 y1 x2 y2" in um, one line of a clock trunk from
# a driver to a load, drawn over the layout in the clock's colour.
colours = {"clk_core": 0xff3030, "clk_half": 0x30c0ff, "clk_adc": 0xffd000}
overlay = globals().get("overlay", "")
if overlay:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    layers = {}
    for index, clock in enumerate(colours):
        layers[clock] = layout.layer(1000 + index, 0)
        node = pya.LayerPropertiesNode()
        node.source = f"{1000 + index}/0"
        node.fill_color = colours[clock]
        node.frame_color = colours[clock]
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    with open(overlay) as handle:
        for line in handle:
            clock, *numbers = line.split()
            x1, y1, x2, y2 = (float(value) for value in numbers)
            top.shapes(layers[clock]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], 1.5))

if outlines:
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = properties.source_layer >= 1000
        if properties.source_layer == 1999:
            properties.frame_color = 0x909090
            properties.fill_color = 0x303030
        node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"layout picture written to {png}")
