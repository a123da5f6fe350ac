import pya

width = int(globals().get("width", "900"))
height = int(globals().get("height", "1600"))

view = pya.LayoutView()
if globals().get("gds"):
    view.load_layout(gds, 0)
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, 0)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
view.save_image(out, width, height)
