# Layout picture of a placed or routed level, for the README
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd out=PNG [-rd lef=ABSTRACT_LEFS] [-rd width=W -rd height=H]
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lefs = [platform + "/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "/fakeram_256x128.lef", platform + "/fakeregfile_128x64.lef"]
extra = globals().get("lef", "")
lefs += [os.path.abspath(path) for path in extra.split(",") if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.abspath(def_file), options, True)
view.max_hier()

# The power mesh and the network-track blockages above M6 hide the floorplan, so they stay off.
hidden = ("M7", "M8", "M9", "V6", "V7", "V8", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = not properties.source.startswith(hidden)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(globals().get("width", "900")), int(globals().get("height", "360")))
