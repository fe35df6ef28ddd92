# Clock wire fit

import argparse
import csv
import math
import os
import re
import subprocess
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

CORNERS = ["slow", "typ", "fast"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROUTED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CLASSES = ["trunk", "tap", "tree", "gate", "leaf"]
PORT_LIMIT = 0.35
LEAF_SLEW_LIMIT = 0.135
REPOSITORY = Path(__file__).resolve().parent.parent

started = time.time()


def progress(message):
    print(f"clock wire fit: {time.time() - started:6.1f} s {message}", flush=True)


# Read the tables that clock_wire_fit.tcl wrote for one analysis
class Analysis:
    def __init__(self, prefix):
        self.prefix = str(prefix)
        self.nets = {}
        with open(f"{prefix}_nets.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                for key in ["sinks", "vias"]:
                    row[key] = int(row[key])
                for key in ["wire_slow", "wire_typ", "wire_fast", "pins_slow", "global"] + LAYERS:
                    row[key] = float(row[key])
                row["routed"] = sum(row[layer] for layer in LAYERS)
                self.nets[row["net"]] = row
        self.pins = {}
        self.net_pins = defaultdict(list)
        with open(f"{prefix}_pins.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                for key in ["x", "y"] + [f"arrival_{c}" for c in CORNERS] + [f"slew_{c}" for c in CORNERS]:
                    row[key] = float(row[key])
                self.pins[row["pin"]] = row
                self.net_pins[row["net"]].append(row)
        with open(f"{prefix}_ports.tsv") as handle:
            self.ports = [line.strip() for line in handle if line.strip()]
        self.summary = Path(f"{prefix}_summary.txt").read_text()
        self.parasitics = re.search(r"^parasitics (\S+)", self.summary, re.M).group(1)
        self.means = {c: float(re.search(rf"^mean {c} (\S+)", self.summary, re.M).group(1)) for c in CORNERS}
        self.registers = {name: pin for name, pin in self.pins.items()
                          if pin["kind"] == "register" and pin["role"] == "sink" and not math.isnan(pin["arrival_slow"])
                          and self.nets[pin["net"]]["clock"] == "clk_core"}

    def driver(self, net):
        for pin in self.net_pins[net]:
            if pin["role"] == "driver":
                return pin
        return None

    def core_nets(self, kind=None):
        return {name: row for name, row in self.nets.items()
                if row["clock"] == "clk_core" and (kind is None or row["class"] == kind)}

    def wire_delays(self, corner):
        delays = {}
        for net in self.nets:
            driver = self.driver(net)
            if driver is None or math.isnan(driver[f"arrival_{corner}"]):
                continue
            for pin in self.net_pins[net]:
                if pin["role"] == "sink" and not math.isnan(pin[f"arrival_{corner}"]):
                    delays[pin["pin"]] = pin[f"arrival_{corner}"] - driver[f"arrival_{corner}"]
        return delays

    def offsets(self, corner, names):
        return {name: self.pins[name][f"arrival_{corner}"] - self.means[corner] for name in names if name in self.pins}

    def port_report(self):
        parts = []
        for corner in CORNERS:
            offsets = [abs(value) for value in self.offsets(corner, self.ports).values()]
            parts.append(f"{corner} {max(offsets):.3f} ns ({sum(o > PORT_LIMIT for o in offsets)} over {PORT_LIMIT:.2f})")
        return ", ".join(parts)

    def wire_values(self):
        found = re.findall(r"^clock wire (\w+) (\S+) (\S+)", self.summary, re.M)
        return {corner: (float(r) * 1e-9, float(c) * 1e6) for corner, r, c in found}

    # Take a placement estimate's length from its wire capacitance, a global-route estimate's from its routes
    def lengths(self):
        if self.parasitics == "global_routing":
            return {name: row["global"] for name, row in self.nets.items()}
        clock_c = self.wire_values()["slow"][1]
        return {name: row["wire_slow"] * 1e-3 / clock_c for name, row in self.nets.items()}


# Read the clock nets of a SPEF file
# Names are resolved through the name map and matched without escapes, and coupling capacitance is grounded
# at the net's own node, as the timer does without -keep_capacitive_coupling.
def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    names = {}
    nets = {}
    scale_c = 1.0
    scale_r = 1.0
    current = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            index, _, pin = token.partition(":")
            base = names.get(index, index)
            return f"{base}:{pin}" if pin else base
        return token

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = resolve(parts[1])
                current = None
                if plain(name) in wanted:
                    current = {"name": name, "conn": [], "pins": set(), "cap": defaultdict(float), "res": []}
                    nets[plain(name)] = current
                    own = name + ":"
                section = "net"
            elif current is None:
                if section == "map" and line.startswith("*"):
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                parts = line.split()
                current["conn"].append([parts[0], resolve(parts[1])] + parts[2:])
                current["pins"].add(resolve(parts[1]))
            elif section == "cap":
                parts = line.split()
                if len(parts) == 3:
                    current["cap"][resolve(parts[1])] += float(parts[2]) * scale_c
                elif len(parts) == 4:
                    first, second = resolve(parts[1]), resolve(parts[2])
                    node = first if first.startswith(own) or first in current["pins"] else second
                    current["cap"][node] += float(parts[3]) * scale_c
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    current["res"].append((resolve(parts[1]), resolve(parts[2]), float(parts[3]) * scale_r))
    return nets


# Total a net's capacitance in pF, its resistance and the resistance of its wire without the pin resistors in ohm
def totals(net):
    wire = sum(r for a, b, r in net["res"] if a not in net["pins"] and b not in net["pins"])
    return sum(net["cap"].values()), sum(r for _, _, r in net["res"]), wire


# Write clock nets to a SPEF file in pF and ohm, without a name map
def write_spef(path, nets):
    with open(path, "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "mta"\n*DATE "0"\n*VENDOR "mta"\n*PROGRAM "clock_wire_fit"\n'
                     '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                     '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        for net in nets.values():
            handle.write(f"*D_NET {net['name']} {sum(net['cap'].values()):.6g}\n*CONN\n")
            for conn in net["conn"]:
                handle.write(" ".join(conn) + "\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(net["cap"].items(), 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(net["res"], 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n\n")


# Mix the estimate with the extraction, net class by net class
# A rule gives each clk_core class est, ext or a scaled estimate: cap_detour scales the estimate's capacitance by
# routed over estimated length, cap takes the extracted capacitance, res the extracted resistance, always in the
# estimate's own distribution. The pin resistors keep their values and the nets of other clocks keep the extraction.
def mixed_net(kind, base, extracted, detour):
    if kind == "est":
        return base
    if kind == "ext":
        return extracted
    base_cap, base_res, base_wire = totals(base)
    ext_cap, ext_res, _ = totals(extracted)
    cap = res = 1.0
    if "cap_detour" in kind.split():
        cap = detour
    if "cap" in kind.split() and base_cap > 1e-6:
        cap = ext_cap / base_cap
    if "res" in kind.split() and base_wire > 1e-3:
        res = max(0.0, (ext_res - (base_res - base_wire)) / base_wire)
    pins = base["pins"]
    return {"name": base["name"], "conn": base["conn"], "pins": pins,
            "cap": {node: value * cap for node, value in base["cap"].items()},
            "res": [(a, b, r if a in pins or b in pins else r * res) for a, b, r in base["res"]]}


MIXES = {"est": {}, "ext": {c: "ext" for c in CLASSES}}
MIXES.update({f"ext_{c}": {c: "ext"} for c in CLASSES})
MIXES.update({kind.replace(" ", "_"): {c: kind for c in CLASSES} for kind in ["cap_detour", "cap", "res", "cap res"]})
MIXES.update({f"trunk_{kind.replace(' ', '_')}": {"trunk": kind} for kind in ["cap", "res", "cap res"]})


def command_mix(arguments):
    estimate_tables = Analysis(arguments.estimate)
    extracted_tables = Analysis(arguments.extracted)
    wanted = {plain(name) for name in extracted_tables.nets}
    classes = {plain(name): row["class"] for name, row in extracted_tables.core_nets().items()}
    lengths = {plain(name): value for name, value in estimate_tables.lengths().items()}
    routed = {plain(name): row["routed"] for name, row in extracted_tables.nets.items()}
    estimate = read_spef(arguments.estimate_spef, wanted)
    extracted = {c: read_spef(f"{arguments.extracted_spef}_{c}.spef", wanted) for c in CORNERS}
    progress(f"read {len(estimate)} estimated and {len(extracted['slow'])} extracted clock nets")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.mixes or list(MIXES):
        if name not in MIXES:
            raise ValueError(f"no mix {name}")
        rule = MIXES[name]
        for corner in CORNERS:
            nets = {}
            for key, net in extracted[corner].items():
                kind = rule.get(classes[key], "est") if key in classes else "ext"
                detour = routed[key] / lengths[key] if lengths[key] > 1.0 else 1.0
                nets[key] = mixed_net(kind, estimate[key], net, detour)
            write_spef(out / f"{name}_{corner}.spef", nets)
        progress(f"wrote {out}/{name}_*.spef")


# Summarize errors as count, mean, standard deviation and worst
def spread(values):
    values = np.array([v for v in values if not math.isnan(v)])
    if not len(values):
        return (0, float("nan"), float("nan"), float("nan"))
    return (len(values), float(values.mean()), float(values.std()), float(values[np.argmax(np.abs(values))]))


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(f"{v:.6g}" if isinstance(v, float) else str(v) for v in row) + "\n")


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            print(line)
            handle.write(line + "\n")


# Split each register's clock arrival by the class of the stages on its path
# A net's wire counts for its class, and so does the cell that drives it.
def arrival_parts(analysis, corner="slow"):
    inputs = {}
    for name, pin in analysis.pins.items():
        cell, _, port = name.rpartition("/")
        if pin["role"] == "sink" and pin["kind"] in ("buffer", "gate") and port in ("A", "CLK"):
            inputs[cell] = pin
    key = f"arrival_{corner}"
    parts = {}
    for register in analysis.registers:
        split = defaultdict(float)
        pin = analysis.pins[register]
        while True:
            kind = analysis.nets[pin["net"]]["class"]
            driver = analysis.driver(pin["net"])
            if driver is None:
                break
            split[kind] += pin[key] - driver[key]
            if driver["kind"] == "port":
                split[kind] += driver[key]
                break
            above = inputs.get(driver["pin"].rpartition("/")[0])
            if above is None:
                break
            split[kind] += driver[key] - above[key]
            pin = above
        parts[register] = split
    return parts


# Tabulate the registers by tap, with their mean offset from the mean arrival and their trunk delay against the mean
def tap_of(analysis, register):
    pin = analysis.pins[register]
    while True:
        driver = analysis.driver(pin["net"])
        if driver is None or driver["kind"] == "port":
            return None
        if analysis.nets[pin["net"]]["class"] == "tap":
            return int(re.match(r"clock_tap_(\d+)", driver["pin"]).group(1))
        cell = driver["pin"].rpartition("/")[0]
        pin = analysis.pins.get(f"{cell}/A") or analysis.pins.get(f"{cell}/CLK")
        if pin is None:
            return None


def tap_table(estimate, extracted, corner="slow"):
    parts = [arrival_parts(analysis, corner) for analysis in (estimate, extracted)]
    registers = [r for r in extracted.registers if r in parts[0]]
    trunk_means = [np.mean([p[r].get("trunk", 0.0) for r in registers]) for p in parts]
    taps = defaultdict(list)
    for register in registers:
        taps[tap_of(extracted, register)].append(register)
    ports = set(extracted.ports)
    rows = []
    for tap in sorted(taps, key=lambda t: -1 if t is None else t):
        chosen = taps[tap]
        place = [float(np.mean([extracted.pins[r][axis] for r in chosen])) for axis in ("x", "y")]
        offsets = [float(np.mean([a.pins[r][f"arrival_{corner}"] - a.means[corner] for r in chosen]))
                   for a in (estimate, extracted)]
        rows.append([-1 if tap is None else tap, len(chosen), sum(r in ports for r in chosen)] + place + offsets
                    + [float(np.mean([p[r].get("trunk", 0.0) for r in chosen]) - m) for p, m in zip(parts, trunk_means)])
    return rows


# List what differs between the clock trees of two databases
def tree_differences(first, second):
    lines = []
    nets = set(first.nets) & set(second.nets)
    lines.append(f"clock nets: {len(first.nets)} and {len(second.nets)}, {len(nets)} in both")
    masters = [n for n in nets if first.nets[n]["master"] != second.nets[n]["master"]]
    lines.append(f"nets whose driver changed master: {len(masters)}")
    sinks = sorted(n for n in nets if first.nets[n]["sinks"] != second.nets[n]["sinks"])
    added = [p for p in second.pins if p not in first.pins]
    removed = [p for p in first.pins if p not in second.pins]
    kinds = defaultdict(int)
    for pin in added:
        kinds[second.pins[pin]["kind"]] += 1
    lines.append(f"nets whose sink count changed: {len(sinks)}, clock pins added {len(added)} ({dict(kinds)}),"
                 f" removed {len(removed)}")
    moved = [(p, abs(first.pins[p]["x"] - second.pins[p]["x"]) + abs(first.pins[p]["y"] - second.pins[p]["y"]))
             for p in first.pins if p in second.pins]
    moved = [(p, d) for p, d in moved if d > 1e-6]
    kinds = defaultdict(int)
    for pin, _ in moved:
        kinds[second.pins[pin]["kind"]] += 1
    if moved:
        lines.append(f"clock pins moved: {len(moved)} ({dict(kinds)}), mean {np.mean([d for _, d in moved]):.1f} um,"
                     f" farthest {max(d for _, d in moved):.1f} um")
    else:
        lines.append("clock pins moved: 0")
    return lines


def command_cells(arguments):
    analyses = [Analysis(prefix) for prefix in arguments.tables]
    lines = []
    for first, second in zip(analyses, analyses[1:]):
        lines += [f"{first.prefix} against {second.prefix}"] + tree_differences(first, second) + [""]
    write_lines(arguments.out, lines)


# Compare an estimate with the extraction, net by net and sink by sink
def compare(estimate, extracted, extracted_spef, estimate_spef, out):
    wanted = {plain(name) for name in extracted.nets}
    estimated_r = {k: totals(n)[1] for k, n in read_spef(estimate_spef, wanted).items()} if estimate_spef else {}
    extracted_r = {k: totals(n)[1] for k, n in read_spef(extracted_spef, wanted).items()}
    lengths = estimate.lengths()
    delays = [analysis.wire_delays("slow") for analysis in (estimate, extracted)]

    rows = []
    for name, row in extracted.nets.items():
        if name not in estimate.nets:
            continue
        sinks = [p["pin"] for p in extracted.net_pins[name] if p["role"] == "sink" and p["pin"] in delays[0]]
        values = [[d.get(pin, float("nan")) for pin in sinks] for d in delays]
        rows.append([row["clock"], name, row["class"], row["driver"], row["master"], row["sinks"]]
                    + [row[layer] for layer in ROUTED_LAYERS] + [row["vias"], row["routed"], lengths[name]]
                    + [estimate.nets[name][f"wire_{c}"] for c in CORNERS] + [row[f"wire_{c}"] for c in CORNERS]
                    + [estimated_r.get(plain(name), float("nan")), extracted_r[plain(name)]]
                    + [f(v) if v else float("nan") for v in values for f in (np.mean, np.max)])
    write_table(f"{out}_nets.tsv",
                ["clock", "net", "class", "driver", "master", "sinks"] + [f"{l}_um" for l in ROUTED_LAYERS]
                + ["vias", "routed_um", "estimated_um"] + [f"estimated_ff_{c}" for c in CORNERS]
                + [f"extracted_ff_{c}" for c in CORNERS] + ["estimated_ohm", "extracted_ohm", "estimated_delay_mean_ns",
                                                            "estimated_delay_worst_ns", "extracted_delay_mean_ns",
                                                            "extracted_delay_worst_ns"], rows)

    rows = []
    for name, pin in extracted.pins.items():
        if pin["role"] != "sink" or name not in estimate.pins:
            continue
        other = estimate.pins[name]
        rows.append([name, pin["net"], extracted.nets[pin["net"]]["class"], pin["kind"], int(name in extracted.ports)]
                    + [other[f"arrival_{c}"] for c in CORNERS] + [pin[f"arrival_{c}"] for c in CORNERS]
                    + [other[f"slew_{c}"] for c in CORNERS] + [pin[f"slew_{c}"] for c in CORNERS])
    write_table(f"{out}_sinks.tsv",
                ["pin", "net", "class", "kind", "port_register"] + [f"estimated_arrival_{c}" for c in CORNERS]
                + [f"extracted_arrival_{c}" for c in CORNERS] + [f"estimated_slew_{c}" for c in CORNERS]
                + [f"extracted_slew_{c}" for c in CORNERS], rows)
    rows = tap_table(estimate, extracted)
    write_table(f"{out}_taps.tsv", ["tap", "registers", "port_registers", "x", "y", "estimated_offset_ns",
                                    "extracted_offset_ns", "estimated_trunk_ns", "extracted_trunk_ns"], rows)
    progress(f"wrote {out}_nets.tsv, {out}_sinks.tsv and {out}_taps.tsv")
    write_lines(f"{out}_errors.txt", tree_differences(estimate, extracted) + [""] + error_summary(estimate, extracted))


def command_compare(arguments):
    compare(Analysis(arguments.estimate), Analysis(arguments.extracted), arguments.extracted_spef,
            arguments.estimate_spef, arguments.out)


# Report the estimate against the extraction by class, for wire delay and for register offset from the mean
# Errors are the estimate less the extraction at the slow corner.
def error_summary(estimate, extracted, corner="slow"):
    lines = [f"estimate {estimate.prefix}, extraction {extracted.prefix}",
             f"estimate port registers: {estimate.port_report()}",
             f"extraction port registers: {extracted.port_report()}",
             f"mean register arrival at {corner}: estimate {estimate.means[corner]:.3f} ns,"
             f" extraction {extracted.means[corner]:.3f} ns"]
    for analysis, label in [(estimate, "estimate"), (extracted, "extraction")]:
        slews = [p["slew_typ"] for p in analysis.registers.values() if analysis.nets[p["net"]]["class"] == "leaf"]
        lines.append(f"{label} register clock pins on leaves at typ: worst slew {max(slews) * 1e3:.0f} ps,"
                     f" {sum(s > LEAF_SLEW_LIMIT for s in slews)} over {LEAF_SLEW_LIMIT * 1e3:.0f} ps")

    estimated = estimate.wire_delays(corner)
    actual = extracted.wire_delays(corner)
    lines += ["", f"wire delay by net class, driver to sink at {corner}, estimate less extraction, ps",
              f"{'class':6} {'sinks':>6} {'mean':>7} {'std':>7} {'worst':>7}"]
    for kind in CLASSES:
        nets = extracted.core_nets(kind)
        values = [(estimated[p] - actual[p]) * 1e3 for p in actual if p in estimated and extracted.pins[p]["net"] in nets]
        count, mean, deviation, worst = spread(values)
        lines.append(f"{kind:6} {count:6d} {mean:7.1f} {deviation:7.1f} {worst:7.1f}")

    parts = [arrival_parts(analysis, corner) for analysis in (estimate, extracted)]
    registers = [r for r in extracted.registers if r in parts[0]]
    ports = [r for r in extracted.ports if r in parts[0]]
    lines += ["", f"register offset from the mean arrival at {corner}, estimate less extraction, ps",
              f"split by the class of the stages on the path, over all {len(registers)} registers"
              f" and the {len(ports)} port registers",
              f"{'part':6} {'all std':>8} {'worst':>7} {'ports mean':>11} {'std':>7} {'worst':>7}"]
    for kind in CLASSES + ["total"]:
        if kind == "total":
            values = {r: (estimate.pins[r][f"arrival_{corner}"] - estimate.means[corner])
                      - (extracted.pins[r][f"arrival_{corner}"] - extracted.means[corner]) for r in registers}
        else:
            errors = {r: parts[0][r].get(kind, 0.0) - parts[1][r].get(kind, 0.0) for r in registers}
            mean = np.mean(list(errors.values()))
            values = {r: error - mean for r, error in errors.items()}
        _, _, deviation, worst = spread([values[r] * 1e3 for r in registers])
        _, port_mean, port_deviation, port_worst = spread([values[r] * 1e3 for r in ports])
        lines.append(f"{kind:6} {deviation:8.1f} {worst:7.1f} {port_mean:11.1f} {port_deviation:7.1f} {port_worst:7.1f}")
    return lines


# Fit the clock wire values to the extraction
# The values for set_wire_rc take the extracted totals over the estimated lengths of the clk_core nets, less the
# estimate's own pin resistors. The values for set_layer_rc come from least squares on the routed length by layer
# and the via count. Extraction scales only capacitance by corner, so resistance is fitted once.
def command_fit(arguments):
    estimate = Analysis(arguments.estimate)
    extracted = Analysis(arguments.extracted)
    nets = extracted.core_nets()
    wanted = {plain(name) for name in nets}
    estimated_spef = read_spef(arguments.estimate_spef, wanted)
    extracted_spef = read_spef(arguments.extracted_spef, wanted)
    lengths = estimate.lengths()
    lines = [f"fitted to {extracted.prefix} against {estimate.prefix}", "",
             "set_wire_rc -clock, over the estimated length"]

    values = {}
    for kind in [None] + CLASSES:
        chosen = [n for n, row in nets.items() if kind is None or row["class"] == kind]
        length = sum(lengths[n] for n in chosen)
        pin_res = sum(totals(estimated_spef[plain(n)])[1] - totals(estimated_spef[plain(n)])[2] for n in chosen)
        resistance = (sum(totals(extracted_spef[plain(n)])[1] for n in chosen) - pin_res) / length * 1e-3
        capacitance = {c: sum(nets[n][f"wire_{c}"] for n in chosen) * 1e-3 / length for c in CORNERS}
        routed = sum(nets[n]["routed"] for n in chosen)
        lines.append(f"{kind or 'all':6} {len(chosen):5d} nets, routed {routed / length:.2f} of estimated length,"
                     f" {resistance:.4e} kohm/um, " + ", ".join(f"{c} {capacitance[c]:.4e}" for c in CORNERS) + " pF/um")
        if kind is None:
            values = {c: (resistance, capacitance[c]) for c in CORNERS}
    with open(arguments.wire_rc, "w") as handle:
        for corner in CORNERS:
            handle.write(f"set_wire_rc -clock -corner {corner} -resistance {values[corner][0]:.4e}"
                         f" -capacitance {values[corner][1]:.4e}\n")

    chosen = [n for n, row in nets.items() if row["routed"] > 1.0]
    lengths_by_layer = np.array([[nets[n][l] for l in ROUTED_LAYERS] for n in chosen])
    vias = np.array([nets[n]["vias"] for n in chosen])
    resistance = np.array([totals(extracted_spef[plain(n)])[1] for n in chosen])
    solution = np.linalg.lstsq(np.column_stack([lengths_by_layer, vias]), resistance, rcond=None)[0]
    error = np.column_stack([lengths_by_layer, vias]) @ solution - resistance
    lines += ["", f"set_layer_rc, least squares over {len(chosen)} routed clk_core nets",
              "resistance " + ", ".join(f"{l} {r:.3f}" for l, r in zip(ROUTED_LAYERS, solution)) + f" ohm/um,"
              f" via {solution[-1]:.2f} ohm, rms error {np.sqrt(np.mean(error ** 2)) / np.mean(resistance):.1%}"]
    layer_values = {}
    for corner in CORNERS:
        capacitance = np.array([nets[n][f"wire_{corner}"] * 1e-3 for n in chosen])
        layer_values[corner] = np.linalg.lstsq(lengths_by_layer, capacitance, rcond=None)[0]
        error = lengths_by_layer @ layer_values[corner] - capacitance
        lines.append(f"capacitance {corner} "
                     + ", ".join(f"{l} {c * 1e3:.3f}" for l, c in zip(ROUTED_LAYERS, layer_values[corner]))
                     + f" fF/um, rms error {np.sqrt(np.mean(error ** 2)) / np.mean(capacitance):.1%}")
    with open(arguments.layer_rc, "w") as handle:
        for corner in CORNERS:
            for layer, r, c in zip(ROUTED_LAYERS, solution, layer_values[corner]):
                handle.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r * 1e-3:.4e}"
                             f" -capacitance {c:.4e}\n")
        for via in ["Via1", "Via2", "Via3", "Via4"]:
            handle.write(f"set_layer_rc -via {via} -resistance {solution[-1] * 1e-3:.4e}\n")
    lines += ["", f"wrote {arguments.wire_rc} and {arguments.layer_rc}"]
    write_lines(arguments.out, lines)


# Reconstruct the trunk's branches
# A branch runs from the port or a merge buffer's net through single-load repeaters to a merge buffer or a tap.
def trunk_branches(analysis):
    trunk = analysis.core_nets("trunk")
    outputs = {row["driver"].rpartition("/")[0]: name for name, row in trunk.items()}
    branches = []
    for start, row in trunk.items():
        if row["master"] != "port" and row["sinks"] < 2:
            continue
        driver = analysis.driver(start)
        for load in analysis.net_pins[start]:
            if load["role"] != "sink":
                continue
            points = [(driver["x"], driver["y"])]
            repeaters = 0
            routed = row["routed"] / row["sinks"]
            while True:
                points.append((load["x"], load["y"]))
                below = outputs.get(load["pin"].rpartition("/")[0])
                if below is None or trunk[below]["sinks"] != 1:
                    break
                repeaters += 1
                routed += trunk[below]["routed"]
                load = next(p for p in analysis.net_pins[below] if p["role"] == "sink")
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            branches.append({"start": start, "load": load["pin"], "length": length, "repeaters": repeaters, "routed": routed,
                             "port": driver["kind"] == "port",
                             **{c: load[f"arrival_{c}"] - driver[f"arrival_{c}"] for c in CORNERS}})
    return branches


# Fit delay = wire_base + wire_per_um * length + repeater_delay * repeaters, as the clock-tree stage does
def fit_branches(branches, corner="slow", detour=None):
    rows = [b for b in branches if not b["port"] and (detour is None or b["routed"] <= detour * b["length"])]
    matrix = np.array([[1.0, b["length"], b["repeaters"]] for b in rows])
    return np.linalg.lstsq(matrix, np.array([b[corner] for b in rows]), rcond=None)[0]


def command_trunk(arguments):
    estimate = Analysis(arguments.estimate)
    extracted = Analysis(arguments.extracted)
    estimated = {(b["start"], b["load"]): b for b in trunk_branches(estimate)}
    actual = trunk_branches(extracted)
    stock = fit_branches(list(estimated.values()))
    fitted = fit_branches(actual)
    direct = fit_branches(actual, detour=arguments.detour)
    rows = []
    for branch in actual:
        other = estimated[(branch["start"], branch["load"])]
        terms = [1.0, branch["length"], branch["repeaters"]]
        rows.append([branch["start"], branch["load"], branch["length"], branch["repeaters"], int(branch["port"]),
                     branch["routed"], other["slow"], branch["slow"], float(stock @ terms), float(fitted @ terms),
                     float(direct @ terms)])
    write_table(f"{arguments.out}_branches.tsv", ["start", "load", "length_um", "repeaters", "from_port", "routed_um",
                                                  "estimated_ns", "extracted_ns", "estimate_model_ns", "fitted_model_ns",
                                                  "direct_model_ns"], rows)
    timed = [r for r in rows if not r[4]]
    direct_rows = [r for r in timed if r[5] <= arguments.detour * r[2]]
    lines = [f"{len(timed)} branches below the root,"
             f" {len(direct_rows)} routed within {arguments.detour:.2f} of their length"]
    for label, solution in [("the estimate", stock), ("the extraction", fitted),
                            (f"the extraction of branches within {arguments.detour:.2f}", direct)]:
        lines.append(f"branch delay fitted to {label}: {solution[0]:.3f} ns + {solution[1] * 1e3:.3f} ns/mm"
                     f" + {solution[2]:.3f} ns per repeater")
    for label, column in [("estimate", 6), ("model fitted to the estimate", 8), ("model fitted to the extraction", 9),
                          ("model fitted to the direct branches", 10)]:
        for subset, chosen in [("all", timed), ("direct", direct_rows)]:
            count, mean, deviation, worst = spread([(r[column] - r[7]) * 1e3 for r in chosen])
            lines.append(f"{label} against {count} {subset} extracted branch delays at slow: mean {mean:.1f} ps,"
                         f" std {deviation:.1f} ps, worst {worst:.1f} ps")
    write_lines(f"{arguments.out}_trunk.txt", lines)


# Compare the port registers' offsets across analyses of one database
# Each run is a label and a table prefix. Shifts are each port register's offset less its offset in the first run.
def command_attribute(arguments):
    runs = [item.split("=", 1) for item in arguments.runs]
    base = Analysis(runs[0][1])
    first = base.offsets("slow", base.ports)
    lines = [f"port register offsets at slow against {runs[0][0]}, ns and ps",
             f"{'run':16} {'mean':>6} {'worst':>6} {'over':>5} {'early':>6} {'late':>5} {'shift':>7} {'std':>6}"]
    for label, prefix in runs:
        analysis = Analysis(prefix)
        offsets = analysis.offsets("slow", analysis.ports)
        shifts = [(offsets[p] - first[p]) * 1e3 for p in offsets if p in first]
        over = [v for v in offsets.values() if abs(v) > PORT_LIMIT]
        lines.append(f"{label:16} {analysis.means['slow']:6.3f} {max(abs(v) for v in offsets.values()):6.3f}"
                     f" {len(over):5d} {sum(v < 0 for v in over):6d} {sum(v > 0 for v in over):5d}"
                     f" {np.mean(shifts):7.1f} {np.std(shifts):6.1f}")
    write_lines(arguments.out, lines)


# Run the whole study on a build's databases
# OpenROAD sessions run two at a time with four threads each, and a session whose summary exists is not run again.
def openroad(out, name, database, parasitics, **extra):
    tables = out / "tables"
    if (tables / f"{name}_summary.txt").exists():
        progress(f"{name}: tables exist")
        return
    environment = dict(os.environ, FLOW_DIR=str(REPOSITORY / "flow"), BLOCK_DIR=str(REPOSITORY / "flow/mta"),
                       BUILD_DIR=str(out / "build"), NUM_CORES="4", FIT_DB=str(database),
                       FIT_PARASITICS=parasitics, FIT_OUT=str(tables / name), **{k: str(v) for k, v in extra.items()})
    progress(f"{name}: {parasitics} on {database}")
    with open(tables / f"{name}.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 str(REPOSITORY / "scripts/clock_wire_fit.tcl")], cwd=REPOSITORY, env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise RuntimeError(f"{name} failed, see {tables / name}.log")
    report = re.search(r"port registers.*", (tables / f"{name}_summary.txt").read_text()).group(0)
    progress(f"{name}: {report}")


def sessions(out, jobs):
    with ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(openroad, out, *job[:3], **job[3]) for job in jobs]:
            future.result()


def command_run(arguments):
    flow = Path(arguments.release)
    out = Path(arguments.out).resolve()
    tables = out / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    (out / "build").mkdir(exist_ok=True)
    extracted_spef = flow / "eco_routed"
    inputs = [flow / "cts.odb", flow / "global.odb", flow / "routed.odb"]
    for file in inputs + [Path(f"{extracted_spef}_{c}.spef") for c in CORNERS]:
        if not file.exists():
            raise FileNotFoundError(file)
    script = Path(__file__).resolve()

    def step(*words):
        subprocess.run(["python3", str(script)] + [str(w) for w in words], check=True)

    # Tabulate the stock estimates and the extraction
    sessions(out, [("cts_stock", flow / "cts.odb", "placement", {"FIT_WRITE_SPEF": 1}),
                   ("routed_extracted", flow / "routed.odb", "spef", {"FIT_SPEF": extracted_spef}),
                   ("routed_stock", flow / "routed.odb", "placement", {"FIT_WRITE_SPEF": 1}),
                   ("global_stock", flow / "global.odb", "global_routing", {})])

    # Fit the values and mix the estimate with the extraction
    step("fit", "--estimate", tables / "cts_stock", "--estimate-spef", tables / "cts_stock_slow.spef",
         "--extracted", tables / "routed_extracted", "--extracted-spef", f"{extracted_spef}_typ.spef",
         "--wire-rc", out / "clock_wire_rc.tcl", "--layer-rc", out / "clock_layer_rc.tcl", "--out", out / "fit.txt")
    step("trunk", "--estimate", tables / "cts_stock", "--extracted", tables / "routed_extracted", "--out", out / "cts")
    step("mix", "--estimate", tables / "routed_stock", "--extracted", tables / "routed_extracted",
         "--estimate-spef", tables / "routed_stock_slow.spef", "--extracted-spef", extracted_spef, "--out", out / "mix")
    with open(out / "mix/est_slews.tsv", "w") as handle:
        for name, pin in Analysis(tables / "routed_stock").pins.items():
            if pin["role"] == "sink" and pin["kind"] in ("buffer", "gate"):
                handle.write("\t".join([name] + [f"{pin[f'slew_{c}']:.5f}" for c in CORNERS]) + "\n")

    # Estimate again with the fitted values and run the mixes
    jobs = [("cts_fitted", flow / "cts.odb", "placement", {"FIT_WIRE_RC": out / "clock_wire_rc.tcl"}),
            ("global_fitted", flow / "global.odb", "global_routing", {"FIT_WIRE_RC": out / "clock_layer_rc.tcl"}),
            ("mix_ext_slews", flow / "routed.odb", "spef",
             {"FIT_SPEF": out / "mix/ext", "FIT_SLEWS": out / "mix/est_slews.tsv"})]
    jobs += [(f"mix_{name}", flow / "routed.odb", "spef", {"FIT_SPEF": out / f"mix/{name}"}) for name in MIXES]
    sessions(out, jobs)

    # Compare and attribute
    for name in ["cts_stock", "cts_fitted", "global_stock", "global_fitted"]:
        step("compare", "--estimate", tables / name, "--extracted", tables / "routed_extracted",
             "--extracted-spef", f"{extracted_spef}_typ.spef", "--out", out / name,
             *(["--estimate-spef", tables / f"{name}_slow.spef"] if name == "cts_stock" else []))
    step("cells", "--out", out / "cells.txt", tables / "cts_stock", tables / "global_stock", tables / "routed_extracted")
    labels = ["est", "ext", "ext_slews"] + [f"ext_{c}" for c in CLASSES] + ["cap_detour", "cap", "res", "cap_res"] \
        + ["trunk_cap", "trunk_res", "trunk_cap_res"]
    step("attribute", "--out", out / "attribute.txt", *[f"{label}={tables / ('mix_' + label)}" for label in labels],
         *[f"{name}={tables / name}" for name in ["routed_stock", "cts_stock", "cts_fitted"]])
    progress("done")


def main():
    parser = argparse.ArgumentParser(description="Compare clock wire estimates with extraction and fit the wire values")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run the whole study on a build")
    run.add_argument("--release", required=True, help="flow folder of the build, with cts, global and routed databases")
    run.add_argument("--out", required=True)
    run.set_defaults(run=command_run)

    mix = commands.add_parser("mix", help="write SPEF files that mix estimated and extracted clock nets")
    mix.add_argument("--estimate", required=True, help="tables of the placement estimate on the routed database")
    mix.add_argument("--extracted", required=True, help="tables of the extraction")
    mix.add_argument("--estimate-spef", required=True, help="SPEF written by the placement estimate")
    mix.add_argument("--extracted-spef", required=True, help="prefix of the extracted SPEF files")
    mix.add_argument("--out", required=True)
    mix.add_argument("mixes", nargs="*", help=f"mixes to write, of {', '.join(MIXES)}; all by default")
    mix.set_defaults(run=command_mix)

    compare_parser = commands.add_parser("compare", help="compare an estimate with the extraction")
    compare_parser.add_argument("--estimate", required=True, help="tables of the estimate")
    compare_parser.add_argument("--extracted", required=True, help="tables of the extraction")
    compare_parser.add_argument("--estimate-spef", help="SPEF written by the estimate")
    compare_parser.add_argument("--extracted-spef", required=True, help="extracted SPEF at the typical corner")
    compare_parser.add_argument("--out", required=True)
    compare_parser.set_defaults(run=command_compare)

    fit = commands.add_parser("fit", help="fit the clock wire values")
    fit.add_argument("--estimate", required=True, help="tables of the stock placement estimate")
    fit.add_argument("--estimate-spef", required=True, help="SPEF written by the stock placement estimate")
    fit.add_argument("--extracted", required=True, help="tables of the extraction")
    fit.add_argument("--extracted-spef", required=True, help="extracted SPEF at the typical corner")
    fit.add_argument("--wire-rc", required=True, help="Tcl file for set_wire_rc")
    fit.add_argument("--layer-rc", required=True, help="Tcl file for set_layer_rc")
    fit.add_argument("--out", required=True)
    fit.set_defaults(run=command_fit)

    trunk = commands.add_parser("trunk", help="fit the trunk's branch delay model to the extraction")
    trunk.add_argument("--estimate", required=True, help="tables of the estimate")
    trunk.add_argument("--extracted", required=True, help="tables of the extraction")
    trunk.add_argument("--detour", type=float, default=1.3, help="largest routed over laid length of a direct branch")
    trunk.add_argument("--out", required=True)
    trunk.set_defaults(run=command_trunk)

    cells = commands.add_parser("cells", help="list what differs between the clock trees of analyses")
    cells.add_argument("--out", required=True)
    cells.add_argument("tables", nargs="+", help="table prefixes in flow order")
    cells.set_defaults(run=command_cells)

    attribute = commands.add_parser("attribute", help="compare port register offsets across analyses")
    attribute.add_argument("--out", required=True)
    attribute.add_argument("runs", nargs="+", help="label=table prefix, the first being the reference")
    attribute.set_defaults(run=command_attribute)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
