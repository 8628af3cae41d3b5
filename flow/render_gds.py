import pya

# LAYOUT PICTURE
# The routed GDS with the kit's layer colours, fitted to a 1200 pixel wide image. Cell contents
# are drawn two levels down, which shows the rails and the fill without every transistor.
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1200, 800)
print(f"render_gds: wrote {out_file}")
