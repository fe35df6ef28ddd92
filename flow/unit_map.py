# Unit map: each cell drawn in its unit's colour, macros outlined, as a PNG
# Reads the box list that flow/unit_map.tcl writes; run as klayout -zz -r flow/unit_map.py -rd boxes=FILE -rd png=FILE
import pya

colours = {
    "g_can": 0x1f77b4, "u_can_merge": 0xaec7e8, "u_pdu_input": 0xff7f0e, "u_event_arbiter": 0xffbb78,
    "u_deadline_scan": 0x2ca02c, "u_time_base": 0x98df8a, "u_id_map": 0xd62728, "u_timing_unit": 0x9467bd,
    "u_route_correlator": 0x8c564b, "u_event_buffer": 0xe377c2, "u_config_ring": 0x7f7f7f,
    "u_core_station": 0xbcbd22, "clock": 0x17becf, "other": 0xd8d8d8, "macro": 0x404040,
}
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {}
die = None
for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:]]
        continue
    unit = fields[0].split("[")[0]
    if unit not in colours:
        unit = "other"
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    x0, y0, x1, y1 = (float(value) for value in fields[1:])
    top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.DBox(*die))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for unit, layer in list(layers.items()) + [("die", outline)]:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    colour = colours.get(unit, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if unit in ("macro", "die") else 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 560)
legend = " ".join("%s=#%06x" % (unit, colours.get(unit, 0)) for unit in layers)
print("unit map written: " + png)
print("colours: " + legend)
