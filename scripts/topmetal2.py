# TopMetal2 check on a GDS
import json
import os
import re
import sys


def finish(verdict, message):
    print(f"TOPMETAL2 {verdict}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def step(message):
    print(f"topmetal2: {message}", flush=True)


def main():
    if len(sys.argv) != 2:
        finish("FAIL", "usage: topmetal2.py GDS")
    gds = sys.argv[1]
    try:
        import klayout.db as kdb
    except ImportError:
        finish("FAIL", "the klayout module is missing, run this with $PYTHON_EXE")
    if not os.path.isfile(gds):
        finish("FAIL", f"no GDS {gds}")

    # Read layer numbers from the kit's layer map and cross-check them with its layer properties
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    layers = {}
    with open(os.path.join(platform, "sg13g2.map")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] in ("TopMetal1", "TopVia2", "TopMetal2"):
                layers.setdefault(fields[0], {})[fields[1]] = (int(fields[2]), int(fields[3]))
    for name in ("TopMetal1", "TopVia2", "TopMetal2"):
        if name not in layers:
            finish("FAIL", f"sg13g2.map has no {name}")
    with open(os.path.join(platform, "sg13g2.lyp")) as handle:
        properties = handle.read()
    drawing = layers["TopMetal2"]["NET,SPNET,PIN,LEFPIN,VIA"]
    if not re.search(rf"<name>TopMetal2.drawing</name>\s*<source>{drawing[0]}/{drawing[1]}</source>", properties):
        finish("FAIL", f"sg13g2.lyp does not give TopMetal2 drawing as {drawing[0]}/{drawing[1]}")
    forbidden = sorted({pair[0] for name in ("TopVia2", "TopMetal2") for pair in layers[name].values()})
    top_metal1 = layers["TopMetal1"]["NET,SPNET,PIN,LEFPIN,VIA"]
    step(f"TopMetal2 drawing is {drawing[0]}/{drawing[1]}, TopMetal1 drawing {top_metal1[0]}/{top_metal1[1]}")

    # Read the spacing rule's width from the kit's DRC values
    rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                              "sg13g2_tech_default.json")
    with open(rules_file) as handle:
        rules = json.load(handle)
    wide_width = None
    for group in [rules] + [value for value in rules.values() if isinstance(value, dict)]:
        if "TM2_bR_w" in group:
            wide_width = float(group["TM2_bR_w"])
    if wide_width is None:
        finish("FAIL", f"{rules_file} has no TM2_bR_w")

    # Read the layout
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        finish("FAIL", f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        finish("FAIL", f"{gds} has no top cell")
    step(f"read {gds}, top cell {', '.join(cell.name for cell in tops)}, database unit {layout.dbu} um")

    # Count every shape and label on TopMetal2 and TopVia2, in any datatype
    found = 0
    checked = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        checked.append(f"{info.layer}/{info.datatype}")
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if found < 10:
                    step(f"shape on {info.layer}/{info.datatype} in {shapes.cell().name} at "
                         f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                         f"to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")
                found += 1
                shapes.next()
    layer_list = ", ".join(checked) if checked else "none in this GDS"
    step(f"{found} shapes on layers {' and '.join(map(str, forbidden))} (datatypes present: {layer_list})")

    # Find the widest TopMetal1 shape
    # A shape of width w survives shrinking by d on each side while w > 2d. Doubling the layout first makes
    # the largest surviving d equal to w - 1 database units, as the deck finds wide lines.
    index = layout.find_layer(*top_metal1)
    metal = kdb.Region()
    if index is not None:
        for top in tops:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        finish("FAIL", f"{gds} has no TopMetal1 shape, so it is not a layout of this block with its supply grid")
    doubled = metal.transformed(kdb.ICplxTrans(2.0))
    low, high = 0, 2 * max(metal.bbox().width(), metal.bbox().height())
    while high - low > 1:
        middle = (low + high) // 2
        if doubled.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    widest = high * layout.dbu
    center = doubled.sized(-low).bbox().center()
    step(f"widest TopMetal1 shape {widest:.3f} um, near ({center.x * layout.dbu / 2:.3f}, {center.y * layout.dbu / 2:.3f})")
    wide = "wider" if widest > wide_width else "not wider"
    step(f"TM2.bR applies to TopMetal2 lines wider than {wide_width} um, and the widest TopMetal1 shape is {wide}")

    summary = f"{found} shapes on TopMetal2 or TopVia2 in {gds}, widest TopMetal1 shape {widest:.3f} um"
    finish("FAIL" if found else "PASS", summary)


try:
    main()
except Exception as error:
    finish("FAIL", f"the check stopped: {error!r}")
