# Run as: klayout -zz -r route_picture.py -rd gds=F.gds -rd out=F.png
import pya

WIDTH = 900
LAYERS = {                     # GDS layer: (name, colour); the M8 and M9 mesh would hide the rest
    20: ("M2", 0xc8c8c8),
    30: ("M3", 0xa8d8a8),
    40: ("M4", 0xf0b060),
    50: ("M5", 0xb080d0),
    60: ("M6", 0x4060e0),
    70: ("M7", 0xe03030),
}
OUTLINE = (235, 1)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# SRAM outlines go on a layer of their own, drawn last
outline = layout.layer(*OUTLINE)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(outline).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (name, colour) in LAYERS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"{OUTLINE[0]}/{OUTLINE[1]}@1"
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
box = top.dbbox()
height = int(WIDTH * box.height() / box.width())
view.zoom_box(box.enlarged(1.0, 1.0))
view.save_image(out, WIDTH, height)
print(f"wrote {out}, {WIDTH} x {height}, layers {', '.join(name for name, colour in LAYERS.values())}")
