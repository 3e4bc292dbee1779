# Picture of a DEF (placed) or GDS (routed) layout, drawn by KLayout.
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd out=PNG [-rd lefs=a.lef,b.lef]
import pya

layout_file = layout
picture = out

options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs.split(",")
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 400)
print("picture written:", picture)
