import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')

# Supply wires cover the die, so only cell and macro abstracts, pins and keep-outs are drawn
cells = view.cellview(0).layout()
node = view.begin_layers()
while not node.at_end():
    index = node.current().layer_index()
    properties = node.current().dup()
    name = cells.get_info(index).name if index >= 0 else ''
    properties.visible = name == 'OUTLINE' or name == 'PLACEMENT_BLK' or name.endswith(('.OBS', '.PIN'))
    view.set_layer_properties(node, properties)
    node.next()

# Congested global-routing cells from the router's report, when one is given
if 'congestion' in globals() and congestion:
    import re
    boxes = re.findall(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', open(congestion).read())
    top = cells.top_cell()
    layer = cells.layer(pya.LayerInfo(999, 0, 'CONGESTION'))
    for box in boxes:
        top.shapes(layer).insert(pya.DBox(*[float(value) for value in box]))
    marker = pya.LayerPropertiesNode()
    marker.source = '999/0@1'
    marker.fill_color = 0xff0000
    marker.frame_color = 0xff0000
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)
    print(f'layout_picture: {len(boxes)} congested cells')

view.max_hier()
view.zoom_fit()
view.save_image_with_options(out, 1000, 640, 0, 0, 0, pya.DBox(), False)
print(f'layout_picture: wrote {out}')
