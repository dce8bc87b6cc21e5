# ============================================================================
# layout_picture.py             PNG of the placed block, drawn by KLayout
# ============================================================================

# Run as: klayout -zz -r layout_picture.py -rd dump_file=... -rd png_file=...
# The dump comes from layout_dump.tcl, and each kind gets a layer and a colour.
import pya

colours = {
    "OUTLINE": 0x000000, "MACRO": 0x606060, "MACRO_PINS": 0xd00000, "PIN": 0xd00000,
    "LANES": 0x1f77b4, "SELECT": 0xff7f0e, "PAGE": 0x2ca02c, "HOST": 0x9467bd,
    "ENCODER": 0x8c564b, "EGRESS": 0xe377c2, "CANDIDATE": 0x17becf, "INGRESS": 0xbcbd22,
    "OTHER": 0xa0a0a0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("prc")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(colours)}

with open(dump_file) as handle:
    for line in handle:
        fields = line.split()
        kind, values = fields[0], [float(value) for value in fields[1:]]
        if kind == "OUTLINE":
            points = [pya.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers[kind]).insert(pya.DPath(points + points[:1], 0.6))
            continue
        box = pya.DBox(*values)
        if kind == "PIN":
            box = box.enlarged(0.3, 0.3)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
kinds = list(colours)
for node in view.each_layer():
    kind = kinds[node.source_layer - 1]
    node.fill_color = colours[kind]
    node.frame_color = 0x000000 if kind == "MACRO" else colours[kind]
    node.dither_pattern = 0
    node.width = 1
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
print(f"layout picture written to {png_file}")
