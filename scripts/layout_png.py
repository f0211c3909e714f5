# klayout -zz -r scripts/layout_png.py -rd layout=DEF -rd image=PNG [-rd width=900]
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_DFF*.lef"))
lefs += [f"{platform}/lef/fakeram7_256x32.lef", f"{platform}/lef/fakeram7_64x256.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# cells by threshold flavour, macros, and the top power mesh
colors = {"LVTN.OBS": 0x3070d0, "RVTN.OBS": 0x40b050, "SLVTN.OBS": 0xe04030,
          "M4.OBS": 0x909090, "M9": 0xd8c8a0}
layout_view = view.cellview(0).layout()
view.clear_layers()
for index in layout_view.layer_indexes():
    info = layout_view.get_info(index)
    if info.name not in colors:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[info.name]
    props.frame_color = colors[info.name]
    props.dither_pattern = 5 if info.name == "M9" else 0
    view.insert_layer(view.end_layers(), props)
die = layout_view.top_cell().dbbox()
view.zoom_box(die)

pixels = int(globals().get("width", 900))
height = max(1, int(pixels * die.height() / die.width()))
view.save_image(image, pixels, height)
