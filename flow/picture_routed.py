# PNG of the routed GDS with the platform's layer colours, for the README
import os
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(build, "final", f"{design}.gds"), True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
view.max_hier()

# signal metals M2 to M7 only, solid; fill, wells and the supply metals would hide the wiring
shown = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    props.visible = props.source_layer in shown
    props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.save_image(os.path.join(build, "final", f"{design}.png"), 800, 512)
