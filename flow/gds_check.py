# Checks on the streamed GDS
import sys

import pya

# IHP layer numbers and datatypes
TOP_METAL_2 = 134
DRAWING, PIN, TEXT = 0, 2, 25
PIN_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
problems = 0

# Find shapes on TopMetal2 anywhere in the hierarchy
forbidden = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer != TOP_METAL_2:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        forbidden += 1
        shapes.next()
print(f"TopMetal2 shapes: {forbidden}")
problems += forbidden


# Collect the top cell's shapes on one layer as a region
def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.shapes(index))


# Check that each port label sits on a pin shape, and each pin shape on drawn metal
labels = 0
for name, layer in PIN_LAYERS.items():
    pins = region(layer, PIN)
    drawn = region(layer, DRAWING)
    text_index = layout.find_layer(layer, TEXT)
    if text_index is not None:
        for shape in top.shapes(text_index).each():
            if not shape.is_text():
                continue
            labels += 1
            point = shape.text.trans.disp
            if not pins.interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).count():
                print(f"label {shape.text.string} on {name} has no pin shape under it")
                problems += 1
    bare = pins - drawn
    if not bare.is_empty():
        print(f"{name}: {bare.count()} pin shapes without drawn metal")
        problems += bare.count()
    print(f"{name}: {pins.count()} pin shapes")
print(f"port labels: {labels}")

if labels == 0:
    print("no port label found")
    problems += 1
print(f"GDS check: {'PASS' if problems == 0 else 'FAIL'} ({problems} problems)")
sys.exit(1 if problems else 0)
