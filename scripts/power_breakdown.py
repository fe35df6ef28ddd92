# Clock power breakdown summary

import argparse
import csv
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
SUPPLY = 1.2
HOLD_DEPTH = 2
SIDE_DEPTH = 2
MAX_INPUTS = 14
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
SRAM_CLOCK_PINS = {"A_CLK", "B_CLK"}
LEVELS = ["trunk buffers", "tap chains", "tree buffers", "leaf buffers", "split buffers", "gate output buffers",
          "SRAM clock buffers", "clock gates", "clock gate clones", "ECO buffers (clock_eco_*)", "dummy loads (clkload*)"]
LOADS = ["clock wire", "register clock pins", "SRAM clock pins", "clock buffer and gate inputs", "antenna diodes",
         "other pins"]
CLASSES = ["gated", "free, enable", "free, no enable", "free, undecided"]
OUTPUT_TABLES = ["clock_levels", "clock_cells", "clock_nets", "registers", "enables", "units", "clock_masters"]

started = time.time()


def progress(message):
    print(f"power breakdown: {time.time() - started:5.1f} s {message}", flush=True)


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", flush=True)
    sys.exit(1)


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no file {path}, so the OpenROAD step did not finish")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


# Parse a Liberty function into a tree of operators and pins
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


# Evaluate a function tree on truth tables held as bit masks
def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate(tree[1], values, full)
    parts = [evaluate(node, values, full) for node in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return function_pins(tree[1])
    return set().union(*(function_pins(node) for node in tree[1]))


def ranked(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def enable_label(literals, join):
    return f" {join} ".join(root if level else "!" + root for root, level in literals)


# Name the buses of a list of registers, the largest first
def bus_names(registers):
    buses = Counter(re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", re.sub(r"\$_.*$", "", name)) for name in registers)
    return ", ".join(f"{bus} {count}" if count > 1 else bus for bus, count in ranked(buses))


# Name the top-level unit of an instance, with the sixteen CAN receivers as one
def unit_of(name):
    if re.match(r"g_can\[\d+\]\.u_can_rx\.", name):
        return "can_rx x16"
    match = re.match(r"([A-Za-z_]\w*)\.", name)
    return match.group(1) if match else "top"


class Design:
    def __init__(self, dump):
        self.cells = {row["instance"]: row for row in read_table(dump / "cells.tsv")}
        pin_rows = read_table(dump / "pins.tsv")
        self.net_loads = {row["net"]: row for row in read_table(dump / "nets.tsv")}
        self.clock_only = {row["instance"]: float(row["internal_w"]) for row in read_table(dump / "clock_only.tsv")}
        self.functions = defaultdict(dict)
        for row in read_table(dump / "functions.tsv"):
            self.functions[row["master"]][row["pin"]] = parse_function(row["function"])

        # Read power and groups
        for row in self.cells.values():
            for key in ("internal_w", "switching_w", "leakage_w", "area_um2"):
                row[key] = float(row[key])
            row["total_w"] = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        self.clock_cells = {name for name, row in self.cells.items() if row["clock"] == "1"}
        self.registers = {name for name, row in self.cells.items() if row["register"] == "1"}
        self.macros = {name for name, row in self.cells.items() if row["macro"] == "1"}

        # Index the netlist
        self.instance_pins = [row for row in pin_rows if row["instance"]]
        self.pins = defaultdict(dict)
        self.directions = {}
        self.capacitance = {}
        self.activity = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_pins = set()
        for row in pin_rows:
            key = (row["instance"], row["pin"])
            net = row["net"]
            self.directions[key] = row["direction"]
            self.capacitance[key] = float(row["capacitance_f"])
            if row["clock_pin"] == "1":
                self.clock_pins.add(key)
            if row["instance"]:
                self.pins[row["instance"]][row["pin"]] = net
            if row["direction"] == ("output" if row["instance"] else "input"):
                self.driver[net] = key
                self.activity[net] = (float(row["density"]), float(row["duty"]))
            else:
                self.loads[net].append(key)
        progress(f"read {len(self.cells)} cells, {len(self.instance_pins)} pins, {len(self.net_loads)} clock nets")

    def master(self, name):
        return self.cells[name]["master"] if name in self.cells else ""

    def outputs(self, name):
        return [pin for pin in self.pins[name] if self.directions[(name, pin)] == "output"]

    def inputs(self, name):
        return [pin for pin in self.pins[name] if self.directions[(name, pin)] == "input"]

    def is_sink(self, instance, pin):
        if instance in self.macros:
            return pin in SRAM_CLOCK_PINS
        return instance in self.registers and (instance, pin) in self.clock_pins

    def is_logic(self, instance):
        if not instance or instance in self.registers or instance in self.macros:
            return False
        if CLOCK_GATE.match(self.master(instance)):
            return False
        outputs = self.outputs(instance)
        return bool(outputs) and all(self.functions[self.master(instance)].get(pin) for pin in outputs)

    def single_input(self, name):
        # Give the input pin and polarity of a buffer or inverter
        outputs = self.outputs(name)
        if len(outputs) != 1 or not self.is_logic(name):
            return None
        tree = self.functions[self.master(name)][outputs[0]]
        if tree[0] == "pin" and tree[1] in self.pins[name]:
            return tree[1], False
        if tree[0] == "not" and tree[1][0] == "pin" and tree[1][1] in self.pins[name]:
            return tree[1][1], True
        return None

    def step_back(self, net):
        source = self.driver.get(net)
        if source is None or not source[0]:
            return None
        step = self.single_input(source[0])
        if step is None or step[0] not in self.pins[source[0]]:
            return None
        return self.pins[source[0]][step[0]], step[1]

    def root_of(self, net):
        # Follow buffers and inverters back to the net that they copy
        inverted = False
        seen = {net}
        while (step := self.step_back(net)) is not None and step[0] not in seen:
            net = step[0]
            inverted ^= step[1]
            seen.add(net)
        return net, inverted

    def through_buffers(self, net):
        while (step := self.step_back(net)) is not None and not step[1]:
            net = step[0]
        return net

    def constant_of(self, net):
        source = self.driver.get(net)
        if source is None or not source[0]:
            return None
        tree = self.functions[self.master(source[0])].get(source[1])
        return tree[1] if tree is not None and tree[0] == "const" else None


# Check the workload annotation and the group totals against the sign-off run
def check_reference(design, figures):
    errors = []
    unannotated = [row for row in design.instance_pins if row["origin"] != "user"]
    if unannotated:
        sample = ", ".join(f"{row['instance']}/{row['pin']}" for row in unannotated[:3])
        errors.append(f"{len(unannotated)} of {len(design.instance_pins)} pins have no workload activity ({sample})")
    totals = {
        "clock": sum(design.cells[name]["total_w"] for name in design.clock_cells) * 1e3,
        "sequential": sum(design.cells[name]["total_w"] for name in design.registers) * 1e3,
    }
    print(f"{'group':<12}{'here mW':>10}{'reference mW':>14}{'difference':>12}")
    for group, total in totals.items():
        reference = figures[f"{group}_power_mw"]
        difference = (total - reference) / reference
        verdict = "ok" if abs(difference) <= TOLERANCE else "MISS"
        print(f"{group:<12}{total:>10.3f}{reference:>14.3f}{difference * 100:>11.3f}% {verdict}")
        if verdict != "ok":
            errors.append(f"{group} group {total:.3f} mW misses the reference {reference:.3f} mW by "
                          f"{difference * 100:.2f}% (limit {TOLERANCE * 100:.1f}%)")
    for error in errors:
        print(f"  {error}")
    if errors:
        fail(f"{len(errors)} of the reference checks failed, so no breakdown is written")
    progress(f"reference totals reproduce within {TOLERANCE * 100:.1f}%, {len(design.instance_pins)} pins annotated")
    return totals


# Sort a clock cell into its tree level
def level_of(design, name):
    prefixes = [("clock_trunk_", "trunk buffers"), ("clock_tap_", "tap chains"), ("clock_split_", "split buffers"),
                ("clock_gate_buffer_", "gate output buffers"), ("sram_clock_buffer_", "SRAM clock buffers"),
                ("clkload", "dummy loads (clkload*)"), ("clock_eco_", "ECO buffers (clock_eco_*)")]
    if CLOCK_GATE.match(design.master(name)):
        return "clock gate clones" if "_clone_" in name else "clock gates"
    for prefix, level in prefixes:
        if name.startswith(prefix):
            return level
    if name.startswith("clkbuf"):
        nets = [design.pins[name][pin] for pin in design.outputs(name)]
        drives_sink = any(design.is_sink(*load) for net in nets for load in design.loads[net])
        return "leaf buffers" if drives_sink else "tree buffers"
    return f"other {re.sub(r'[0-9]+', 'N', name)}"


# Split the switching power of each clock net by its capacitance
def split_switching(design, levels):
    split = Counter()
    rows = []
    worst = 0.0
    for name in sorted(design.clock_cells):
        switching = design.cells[name]["switching_w"]
        for pin in design.outputs(name):
            net = design.pins[name][pin]
            if net not in design.net_loads:
                fail(f"clock net {net} of {name} has no load in the dump")
            wire = float(design.net_loads[net]["wire_f"])
            pin_total = float(design.net_loads[net]["pins_f"])
            if wire <= 0 and design.loads[net]:
                fail(f"clock net {net} has no wire capacitance, so its parasitics were not read")
            parts = Counter()
            for instance, load_pin in design.loads[net]:
                if instance in design.macros and load_pin in SRAM_CLOCK_PINS:
                    kind = "SRAM clock pins"
                elif design.is_sink(instance, load_pin):
                    kind = "register clock pins"
                elif instance in design.clock_cells:
                    kind = "clock buffer and gate inputs"
                elif design.master(instance).startswith("sg13g2_antenna"):
                    kind = "antenna diodes"
                else:
                    kind = "other pins"
                parts[kind] += design.capacitance[(instance, load_pin)]
            listed = sum(parts.values())
            for kind in parts:
                parts[kind] *= pin_total / listed
            parts["clock wire"] = wire
            total = wire + pin_total
            if total == 0:
                continue
            density = design.activity[net][0]
            expected = 0.5 * total * SUPPLY ** 2 * density
            if expected > 0:
                worst = max(worst, abs(switching / expected - 1))
            for kind in LOADS:
                split[kind] += switching * parts[kind] / total
            rows.append([net, name, levels[name], f"{density:.4g}", *(f"{parts[kind] * 1e15:.2f}" for kind in LOADS),
                         f"{switching * 1e3:.5f}"])
    progress(f"switching power split on {len(rows)} clock nets, worst departure from CV2f/2 {worst * 100:.2f}%")
    if worst > 0.01:
        fail(f"clock net switching departs from CV2f/2 by {worst * 100:.1f}%, so the split by load does not hold")
    return split, rows, worst


# Give each clock cell the unit of the registers below it, or shared
def clock_units(design, register_unit):
    below = {}

    def units_below(net):
        if net not in below:
            below[net] = set()
            found = set()
            for instance, pin in design.loads[net]:
                if design.is_sink(instance, pin):
                    found.add(register_unit[instance])
                elif instance in design.clock_cells:
                    for output in design.outputs(instance):
                        found |= units_below(design.pins[instance][output])
            below[net] = found
        return below[net]

    units = {}
    for name in design.clock_cells:
        found = set().union(*(units_below(design.pins[name][pin]) for pin in design.outputs(name)))
        if not found:
            # A dummy load drives nothing and goes with the net that it loads
            found = set().union(*(units_below(design.pins[name][pin]) for pin in design.inputs(name)))
        units[name] = "no sink" if not found else found.pop() if len(found) == 1 else "shared"
    return units


# Trace a register clock pin up through buffers to a clock gate or the port
def clock_source(design, name):
    net = next(design.pins[name][pin] for pin in design.pins[name] if (name, pin) in design.clock_pins)
    seen = set()
    while net not in seen:
        seen.add(net)
        source = design.driver.get(net)
        if source is None or not source[0]:
            return "port"
        if CLOCK_GATE.match(design.master(source[0])):
            return source[0]
        step = design.single_input(source[0])
        if step is None:
            return f"cell {source[0]}"
        net = design.pins[source[0]][step[0]]
    return "port"


class HoldSearch:
    # Search the hold path of a register within two cells of its D input
    # Side inputs of the cone are opened up to SIDE_DEPTH cells further while the hold stays undecided,
    # because synthesis often derives the enable and its complement in separate cells.
    def __init__(self, design, name):
        self.design = design
        self.own = {design.pins[name][pin]: pin == "Q_N" for pin in ("Q", "Q_N") if pin in design.pins[name]}
        self.d_net = design.pins[name].get("D")
        self.reached = {}

    def reaches(self, net, budget):
        net = self.design.through_buffers(net)
        if net in self.own:
            return True
        if budget == 0:
            return False
        if (net, budget) not in self.reached:
            self.reached[(net, budget)] = False
            source = self.design.driver.get(net)
            self.reached[(net, budget)] = bool(source) and self.design.is_logic(source[0]) and any(
                self.reaches(self.design.pins[source[0]][pin], budget - 1) for pin in self.design.inputs(source[0]))
        return self.reached[(net, budget)]

    def run(self):
        if self.d_net is None or not self.own:
            return {"kind": "undecided", "reason": "no D or Q pin"}
        if not self.reaches(self.d_net, HOLD_DEPTH):
            if self.reaches(self.d_net, HOLD_DEPTH + 2):
                return {"kind": "none", "reason": "Q reaches D through three or four cells"}
            return {"kind": "none"}
        result = None
        for side in range(SIDE_DEPTH + 1):
            path = []
            found = self.analyse(self.build(self.d_net, HOLD_DEPTH, side, path))
            if found is None:
                if result is None:
                    result = {"kind": "undecided", "reason": f"more than {MAX_INPUTS} inputs in the cone"}
                break
            result = found
            result["form"] = "mux" if any(cell.startswith("sg13g2_mux") for cell in path) else "logic"
            if result["kind"] != "undecided":
                break
        return result

    def build(self, net, budget, side, path):
        design = self.design
        net = design.through_buffers(net)
        if net in self.own:
            return ("own", self.own[net])
        source = design.driver.get(net)
        if not source or not design.is_logic(source[0]):
            return ("leaf", net)
        instance, output = source
        if budget > 0 and self.reaches(net, budget):
            path.append(design.master(instance))
            budget -= 1
        elif side > 0:
            budget, side = 0, side - 1
        else:
            return ("leaf", net)
        tree = design.functions[design.master(instance)][output]
        return ("cell", tree, {pin: self.build(design.pins[instance][pin], budget, side, path)
                               for pin in function_pins(tree) if pin in design.pins[instance]})

    def analyse(self, cone):
        # Name a variable for each source net of the cone's leaves, with Q as variable 0
        design = self.design
        variables = {}
        leaves = {}

        def collect(node):
            if node[0] == "leaf":
                root, inverted = design.root_of(node[1])
                constant = design.constant_of(root)
                if constant is not None:
                    leaves[node[1]] = ("const", constant ^ inverted)
                elif root in self.own:
                    leaves[node[1]] = ("own", self.own[root] ^ inverted)
                else:
                    variables.setdefault(root, len(variables) + 1)
                    leaves[node[1]] = ("var", variables[root], inverted)
            elif node[0] == "cell":
                for child in node[2].values():
                    collect(child)

        collect(cone)
        count = len(variables) + 1
        if count > MAX_INPUTS + 1:
            return None
        full = (1 << (1 << count)) - 1
        masks = []
        for index in range(count):
            block = ((1 << (1 << index)) - 1) << (1 << index)
            masks.append(block * (full // ((1 << (2 << index)) - 1)))

        def value(node):
            if node[0] == "leaf":
                node = leaves[node[1]]
            if node[0] == "const":
                return full if node[1] else 0
            if node[0] == "own":
                return full & ~masks[0] if node[1] else masks[0]
            if node[0] == "var":
                return full & ~masks[node[1]] if node[2] else masks[node[1]]
            return evaluate(node[1], {pin: value(child) for pin, child in node[2].items()}, full)

        # Keep the states where D equals Q whichever Q is
        result = value(cone)
        even = masks[0] ^ full
        hold = even & ~result & (result >> 1)
        if hold == 0:
            return {"kind": "none", "reason": "Q feeds D but never holds it"}
        if hold == even:
            return {"kind": "undecided", "reason": "D follows Q whatever the other inputs"}

        # Find literals that every hold state needs and literals that force a hold
        needed, forcing = [], []
        needed_states, forced_states = even, 0
        for root, index in variables.items():
            for level in (0, 1):
                states = masks[index] & even if level else even & ~masks[index]
                if hold & ~states == 0:
                    needed.append((root, level))
                    needed_states &= states
                if states & ~hold == 0:
                    forcing.append((root, level))
                    forced_states |= states

        # Load when any needed literal fails, or when every forcing literal fails
        if needed and needed_states == hold:
            load, join = sorted((root, 1 - level) for root, level in needed), "|"
        elif forcing and forced_states == hold:
            load, join = sorted((root, 1 - level) for root, level in forcing), "&"
        else:
            return {"kind": "undecided", "reason": "hold depends on data, not on enable inputs alone"}
        chances = []
        for root, level in load:
            if root not in design.activity:
                fail(f"enable net {root} has no activity")
            duty = design.activity[root][1]
            chances.append(duty if level else 1.0 - duty)
        product = 1.0
        for chance in chances:
            product *= chance if join == "&" else 1.0 - chance
        duty = product if join == "&" else 1.0 - product
        return {"kind": "enable", "load": tuple(load), "join": join, "duty": duty}


def main():
    parser = argparse.ArgumentParser(description="Clock power breakdown summary")
    parser.add_argument("out", type=Path, help="POWER_OUT, with the OpenROAD dump in dump/")
    parser.add_argument("--reference", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--title", default="", help="label for the report header")
    arguments = parser.parse_args()
    out = arguments.out

    # Remove the last run's report and tables, so that a failed run leaves none behind
    for name in ["power_breakdown.txt", *(f"{table}.tsv" for table in OUTPUT_TABLES)]:
        (out / name).unlink(missing_ok=True)

    # Read the reference and the dump
    if not arguments.reference.is_file():
        fail(f"no reference {arguments.reference}")
    figures = json.loads(arguments.reference.read_text()).get("figures", {})
    for key in ("clock_power_mw", "sequential_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{arguments.reference} has no figure {key}")
    design = Design(out / "dump")
    totals = check_reference(design, figures)
    cells = design.cells

    # Sort the clock tree and split its switching power
    levels = {name: level_of(design, name) for name in design.clock_cells}
    level_order = LEVELS + sorted(set(levels.values()) - set(LEVELS))
    split, net_rows, worst = split_switching(design, levels)
    register_unit = {name: unit_of(name) for name in design.registers | design.macros}
    clock_unit = clock_units(design, register_unit)

    # Classify the registers
    register_rows = []
    enable_groups = defaultdict(list)
    by_unit = defaultdict(Counter)
    missing = design.registers - set(design.clock_only)
    if missing:
        fail(f"{len(missing)} registers have no clock-only power, for example {sorted(missing)[0]}")
    for name in sorted(design.registers):
        unit = register_unit[name]
        source = clock_source(design, name)
        search = HoldSearch(design, name).run()
        if source.startswith("cell "):
            category = "free, undecided"
            search = {"kind": "undecided", "reason": "clock passes a cell that is no buffer"}
        elif source != "port":
            category = "gated"
        elif search["kind"] == "enable":
            category = "free, enable"
        elif search["kind"] == "none":
            category = "free, no enable"
        else:
            category = "free, undecided"
        by_unit[unit][category] += 1
        enable = duty = ""
        if search["kind"] == "enable":
            enable = enable_label(search["load"], search["join"])
            duty = f"{search['duty']:.3f}"
            if category == "free, enable":
                enable_groups[(search["join"], search["load"])].append((name, search["duty"]))
        register_rows.append([name, unit, design.master(name), source, category, search["kind"], search.get("form", ""),
                              enable, duty, search.get("reason", ""), f"{cells[name]['internal_w'] * 1e3:.6f}",
                              f"{design.clock_only[name] * 1e3:.6f}"])
    progress(f"classified {len(register_rows)} registers")

    # Sum the levels and the units
    level_sum = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unit_clock = Counter()
    for name in design.clock_cells:
        row = cells[name]
        entry = level_sum[levels[name]]
        for index, value in enumerate((1, row["area_um2"], row["internal_w"], row["switching_w"], row["total_w"])):
            entry[index] += value
        unit_clock[clock_unit[name]] += row["total_w"]
    unit_registers = Counter(register_unit[name] for name in design.registers)
    unit_clock_only = Counter()
    for name in design.registers:
        unit_clock_only[register_unit[name]] += design.clock_only[name]
    units = sorted(set(unit_registers) | set(unit_clock), key=lambda unit: (unit in ("shared", "no sink"), unit))
    enable_rows = sorted(((len(members), key, members[0][1], [member for member, _ in members])
                          for key, members in enable_groups.items()), key=lambda item: (-item[0], item[2], item[1]))
    sizes = Counter(design.master(name) for name in design.clock_cells)

    # Write the detail tables
    write_table(out / "clock_levels.tsv", ["level", "cells", "area_um2", "internal_mw", "switching_mw", "total_mw"],
                [[level, level_sum[level][0], f"{level_sum[level][1]:.1f}",
                  *(f"{value * 1e3:.4f}" for value in level_sum[level][2:])] for level in level_order if level in level_sum])
    write_table(out / "clock_cells.tsv", ["instance", "master", "level", "unit", "area_um2", "internal_mw",
                                          "switching_mw", "leakage_mw", "total_mw"],
                [[name, design.master(name), levels[name], clock_unit[name], f"{cells[name]['area_um2']:.2f}",
                  *(f"{cells[name][key] * 1e3:.6f}" for key in ("internal_w", "switching_w", "leakage_w", "total_w"))]
                 for name in sorted(design.clock_cells)])
    write_table(out / "clock_nets.tsv", ["net", "driver", "level", "density_per_s", "wire_ff", "register_pins_ff",
                                         "sram_pins_ff", "clock_inputs_ff", "antenna_diodes_ff", "other_pins_ff",
                                         "switching_mw"], net_rows)
    write_table(out / "registers.tsv", ["register", "unit", "master", "clock_source", "class", "hold_search", "form",
                                        "enable", "load_duty", "note", "internal_mw", "clock_only_internal_mw"],
                register_rows)
    write_table(out / "enables.tsv", ["enable", "registers", "load_duty", "register_buses"],
                [[enable_label(key[1], key[0]), count, f"{duty:.3f}", bus_names(members)]
                 for count, key, duty, members in enable_rows])
    write_table(out / "units.tsv", ["unit", "clock_group_mw", "registers", "gated", "free_enable", "free_no_enable",
                                    "free_undecided", "register_clock_only_mw"],
                [[unit, f"{unit_clock[unit] * 1e3:.4f}", unit_registers[unit],
                  *(by_unit[unit][category] for category in CLASSES), f"{unit_clock_only[unit] * 1e3:.4f}"]
                 for unit in units])
    by_master = defaultdict(Counter)
    for name in design.clock_cells:
        by_master[design.master(name)][levels[name]] += 1
    write_table(out / "clock_masters.tsv", ["master", "cells", *level_order],
                [[master, count, *(by_master[master][level] for level in level_order)]
                 for master, count in ranked(sizes)])

    # Write the report
    lines = []
    add = lines.append
    add(f"Clock power breakdown {arguments.title}".rstrip())
    add(f"typical corner, workload activity on {len(design.instance_pins)} pins")
    for group, total in totals.items():
        reference = figures[f"{group}_power_mw"]
        add(f"{group} group {total:.3f} mW, reference {reference:.3f} mW ({(total - reference) / reference * 100:+.3f}%)")
    add("")
    add(f"{'clock tree level':<28}{'cells':>6}{'area um2':>10}{'int mW':>9}{'sw mW':>9}{'total mW':>10}")
    for level in level_order:
        if level in level_sum:
            count, area, internal, switching, total = level_sum[level]
            add(f"{level:<28}{count:>6}{area:>10.0f}{internal * 1e3:>9.3f}{switching * 1e3:>9.3f}{total * 1e3:>10.3f}")
    count, area, internal, switching, total = (sum(entry[index] for entry in level_sum.values()) for index in range(5))
    add(f"{'clock group':<28}{count:>6}{area:>10.0f}{internal * 1e3:>9.3f}{switching * 1e3:>9.3f}{total * 1e3:>10.3f}")
    mixed = sum(1 for name in design.clock_cells if levels[name] == "leaf buffers" and any(
        instance in design.clock_cells and not levels[instance].startswith("dummy")
        for pin in design.outputs(name) for instance, _ in design.loads[design.pins[name][pin]]))
    add(f"Leaf buffers drive register or SRAM clock pins, and {mixed} of them drive clock buffers or gates as well.")
    add("")
    add(f"clock net switching by load, within {worst * 100:.2f}% of CV2f/2 at {SUPPLY} V on every net")
    for kind in LOADS:
        if kind in ("antenna diodes", "other pins") and split[kind] == 0:
            continue
        add(f"  {kind:<30}{split[kind] * 1e3:>8.3f} mW {split[kind] / switching * 100:>5.1f}%")
    full_internal = sum(cells[name]["internal_w"] for name in design.registers)
    add(f"registers: internal {full_internal * 1e3:.3f} mW, on the clock alone "
        f"{sum(design.clock_only.values()) * 1e3:.3f} mW, sequential group {totals['sequential']:.3f} mW")
    add("")
    add(f"{'unit':<20}{'clock mW':>9}{'regs':>6}{'gated':>6}{'enable':>7}{'no en':>6}{'undec':>6}{'reg clk mW':>11}")
    for unit in units:
        add(f"{unit:<20}{unit_clock[unit] * 1e3:>9.3f}{unit_registers[unit]:>6}"
            + "".join(f"{by_unit[unit][category]:>{width}}" for category, width in zip(CLASSES, (6, 7, 6, 6)))
            + f"{unit_clock_only[unit] * 1e3:>11.3f}")
    add("Shared cells clock registers of several units. Cells with no sink drive dummy loads alone.")
    add("Dummy loads are the tree builder's load cells without an output net, and the ECO buffers")
    add("are the split and balance buffers of the post-route clock repair.")
    add("")
    duties = [duty for members in enable_groups.values() for _, duty in members]
    counts = [sum(duty < limit for duty in duties) for limit in (0.05, 0.25, 0.5)]
    add(f"free-running registers with an enable: {len(duties)}, load duty under 0.05: {counts[0]}, "
        f"under 0.25: {counts[1]}, under 0.5: {counts[2]}")
    add(f"{'enable (load when true)':<32}{'regs':>5}{'duty':>7}  registers")
    for count, key, duty, members in enable_rows[:8]:
        buses = bus_names(members).split(", ")
        more = f" and {len(buses) - 1} more" if len(buses) > 1 else ""
        add(f"{enable_label(key[1], key[0])[:32]:<32}{count:>5}{duty:>7.3f}  {buses[0]}{more}")
    undecided = Counter(row[1] for row in register_rows if row[4] == "free, undecided")
    reasons = ", ".join(sorted({row[9] for row in register_rows if row[4] == "free, undecided"}))
    add(f"not decided: {sum(undecided.values())} free-running registers ({reasons})")
    add("  " + ", ".join(f"{unit} {count}" for unit, count in ranked(undecided)))
    deeper = sum(1 for row in register_rows if row[4] == "free, no enable" and row[9].startswith("Q reaches D"))
    add(f"of the registers with no enable, {deeper} see their own Q at D only through three or four cells")
    add("")
    add("clock tree cells by master")
    for master, count in ranked(sizes):
        used = ", ".join(f"{level.split(' (')[0]} {number}" for level, number in ranked(by_master[master]))
        add(f"  {master:<16}{count:>5}  {used}")
    report = "\n".join(lines) + "\n"
    (out / "power_breakdown.txt").write_text(report)
    print(report, end="")
    progress(f"wrote {out / 'power_breakdown.txt'} ({len(lines)} lines) and the tables beside it")


if __name__ == "__main__":
    main()
