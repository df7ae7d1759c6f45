# Layout picture from a GDS
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png [-rd lyp=COLOURS.lyp] [-rd width=800]

import klayout.db as db
import klayout.lay as lay

gds_path = globals().get("gds")
png_path = globals().get("png")
if not gds_path or not png_path:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")
width = int(globals().get("width", "800"))

# Load the layout and show every layer down to the cells' insides
print(f"layout_picture: reading {gds_path}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
properties = globals().get("lyp")
if properties:
    view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

bounds = view.box()
height = max(200, int(width * bounds.height() / max(bounds.width(), 1)))
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
