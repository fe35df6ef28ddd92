# Read the strict antenna deck's report and judge its gates
#
# strict_antenna.py gates REPORT GATES: each gate (its polygon) with its worst cumulative ratio, one line each:
#   x_min y_min x_max y_max ratio rule
# strict_antenna.py judge PINS: the lines of GATES with the instance and pin appended; fails on a ratio over 220.
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
ALLOWED = 220.0

# The ratio that each rule of the deck judges
SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def finish(verdict, message):
    print(f"STRICT ANTENNA {verdict}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def read_gates(report, out):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        finish("FAIL", f"cannot read {report}: {error}")
    categories = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        finish("FAIL", f"{report} has no Ant.b rule, so the deck did not run its cumulative checks")
    items = root.find("items")
    if items is None:
        finish("FAIL", f"{report} has no item list")
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = None
        properties = {}
        for text in values:
            match = re.fullmatch(r"polygon: \(([^)]*)\)", text)
            if match:
                points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
                polygon = (min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.eE+]+)", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
                continue
            finish("FAIL", f"cannot read the value '{text}' of a {category} item in {report}")
        if polygon is None:
            finish("FAIL", f"a {category} item in {report} has no polygon")
        match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
        if match:
            if match.group(1) not in SUMS or SUMS[match.group(1)] not in properties:
                finish("FAIL", f"a {category} item in {report} has no cumulative ratio")
            ratio = properties[SUMS[match.group(1)]]
        elif category in ("Ant.a", "Ant.c", "Ant.d", "Ant.f"):
            ratio = max(properties.values()) if properties else float("inf")
        else:
            finish("FAIL", f"unknown rule {category} in {report}")
        if ratio > gates.get(polygon, (0.0, ""))[0]:
            gates[polygon] = (ratio, category)
    with open(out, "w") as handle:
        for polygon, (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
            handle.write("%.3f %.3f %.3f %.3f %.1f %s\n" % (*polygon, ratio, category))
    print(f"strict antenna: {len(gates)} gates flagged in {len(items.findall('item'))} report items")


def judge(pins):
    # A pin drives one or more gates: keep each pin's worst
    worst = {}
    with open(pins) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 7:
                finish("FAIL", f"cannot read the line '{line.strip()}' of {pins}")
            ratio = float(fields[4])
            name = " ".join(fields[6:])
            if name not in worst or ratio > worst[name][0]:
                worst[name] = (ratio, f"{name} {ratio:.1f} ({fields[5]}, gate at {fields[0]},{fields[1]})")
    over = []
    listed = []
    for ratio, entry in sorted(worst.values(), key=lambda value: -value[0]):
        (over if ratio > ALLOWED else listed).append(entry)
    for entry in listed:
        print(f"strict antenna: within the allowance of {ALLOWED:.0f}: {entry}")
    for entry in over:
        print(f"strict antenna: over {ALLOWED:.0f}: {entry}")
    if over:
        finish("FAIL", f"{len(over)} gates over {ALLOWED:.0f}, {len(listed)} between {LIMIT:.0f} and {ALLOWED:.0f}")
    finish("PASS", f"no gate over {ALLOWED:.0f}, {len(listed)} between {LIMIT:.0f} and {ALLOWED:.0f}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "gates":
        read_gates(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
    else:
        finish("FAIL", "usage: strict_antenna.py gates REPORT GATES | judge PINS")
