# Picture of the placed layout
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Read the DEF with the kit's and the macros' LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_*.lef"))) \
    + sorted(glob.glob(os.path.join(sram, "lef", "RM_IHPSG13_2P_*.lef")))
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# Show cell and macro shapes with the supply straps above them
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    layer.visible = any(name in layer.source for name in ("Metal1.OBS", "Metal4", "Metal5", "TopMetal1", "OUTLINE"))
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.zoom_fit()
view.save_image(png, 1200, 600)
print("wrote", png)
