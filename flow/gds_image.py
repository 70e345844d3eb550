# Layout picture of a stream file with every level of its hierarchy drawn
# (klayout -zz -r flow/gds_image.py -rd gds=... -rd image=... -rd width=1200 -rd height=800).
# With -rd style=floorplan the metal is left out: the picture shows the
# outline, the hardened blocks and memories as filled boxes, the cells'
# active area and the signal pins on the edges, drawn larger than life.
import pya

try:
    style
except NameError:
    style = "layout"

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

if style == "floorplan":
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    block_layer = layout.layer(1000, 0)
    memory_layer = layout.layer(1001, 0)
    pin_layer = layout.layer(1002, 0)
    outline_layer = layout.layer(1003, 0)

    # Hardened blocks, and memories in the top and in the blocks
    blocks = 0
    memories = 0
    def mark(cell, transformation):
        global blocks, memories
        for instance in cell.each_inst():
            child = instance.cell
            for element in instance.each_trans() if instance.is_regular_array() else [instance.trans]:
                placed = transformation * element
                box = child.bbox().transformed(placed)
                if child.name.startswith("RM_IHPSG13"):
                    top.shapes(memory_layer).insert(box)
                    memories += 1
                elif child.name == block:
                    top.shapes(block_layer).insert(box)
                    blocks += 1
                    mark(child, placed)
    mark(top, pya.Trans())

    # Signal pins of the top cell, as squares of a fixed size
    marker = int(float(pin_size) / layout.dbu)
    pins = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 2 or info.layer == supply_pin_layer:
            continue
        for shape in top.shapes(layer_index).each():
            center = shape.bbox().center()
            top.shapes(pin_layer).insert(pya.Box(center.x - marker, center.y - marker,
                                                 center.x + marker, center.y + marker))
            pins += 1
    top.shapes(outline_layer).insert(top.bbox())
    print(f"floorplan picture: {blocks} blocks, {memories} memories, {pins} signal pins")

    view.clear_layers()
    drawing = [
        ("1/0", 0xb8d8b0, 0xb8d8b0, 0),
        ("1000/0", 0x2050b0, 0x2050b0, 1),
        ("1001/0", 0xd07020, 0xe89040, 0),
        ("1002/0", 0xc01010, 0xe02020, 0),
        ("1003/0", 0x000000, 0x000000, 1),
    ]
    for source, frame, fill, pattern in drawing:
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 3
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, int(width), int(height))
