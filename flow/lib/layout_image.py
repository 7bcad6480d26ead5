# Layout picture from a DEF
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
height = int(width) // 3 if shape == "wide" else int(width) * 3 // 2
view.save_image(png, int(width), height)
print("wrote", png)
