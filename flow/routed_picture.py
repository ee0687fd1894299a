import pya

# Metal layers of the GDS and the cell boundaries; the SRAMs' own metal shows through where no route covers it
LAYERS = {(68, 20): 0x3060ff, (69, 20): 0xff4040, (70, 20): 0x30b030, (71, 20): 0xd0a000, (72, 20): 0x9040c0,
          (236, 0): 0x000000}

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.clear_layers()
for (layer, datatype), color in LAYERS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f'{layer}/{datatype}@1'
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if layer == 236 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 504)
print(f'routed_picture: wrote {out}')
