# Layout picture of a stream file with every level of its hierarchy drawn
# (klayout -zz -r flow/gds_image.py -rd gds=... -rd image=... -rd width=1200 -rd height=800).
# The README's picture of the whole block is made with it from the top's final.gds.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(image, int(width), int(height))
