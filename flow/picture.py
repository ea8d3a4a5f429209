import os
import klayout.db as db
import klayout.lay as lay

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in [
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x28.lef", "fakeram7_128x64.lef",
    "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# supply straps above M4 hide the placement
for layer in view.each_layer():
    if any(layer.source.startswith(name) for name in ("M5", "M6", "M7", "M8", "V4", "V5", "V6", "V7")):
        layer.visible = False
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 640, 400)
