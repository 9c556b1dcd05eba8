# A picture of a GDS with the platform's layer colours.
# Run as: klayout -zz -r picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG -rd width=W -rd height=H
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
