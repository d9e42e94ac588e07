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

# The supply grid covers the whole die at this scale, so it is left out.
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"layout picture written to {png}")
