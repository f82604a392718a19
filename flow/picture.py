# Layout picture for the run records, in KLayout batch mode:
#   klayout -zz -r flow/picture.py -rd layout=GDS_OR_DEF [-rd tech=LYT] -rd out=PNG
import os
import pya

# Routing layers and cell outlines only, in the kit's colours, so that the
# picture stays small
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 0), (189, 4)}
# A routed layout shows only Metal4 and up, its supply and the outlines:
# its lower metals fill the picture and make the file large.
if globals().get("routed", "0") == "1":
    shown = {(50, 0), (67, 0), (126, 0), (134, 0), (189, 0), (189, 4)}
width = int(globals().get("width", 1400))

options = pya.LoadLayoutOptions()
technology = globals().get("tech", "")
if technology:
    tech = pya.Technology()
    tech.load(technology)
    options = tech.load_layout_options

view = pya.LayoutView()
view.load_layout(layout, options, True)
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
    view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()
view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"{out}: {width} x {height}")
