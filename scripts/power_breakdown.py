#!/usr/bin/env python3
"""Power of a sign-off run by unit, register group, clock-tree level and clock gate, as
reStructuredText tables."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|clkbuf|clkinv)_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")

# the pins through which a clock passes each kind of tree cell
THROUGH = {"repeater": ({"A"}, ("X", "Y")), "gate": ({"CLK"}, ("GCLK",)), "mux": ({"A0", "A1"}, ("X",))}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def existing(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def read_lef(path, library, rename=None):
    """Size, class and pin directions of every MACRO in a LEF file."""
    macro = None
    pin = None
    for number, line in enumerate(existing(path).read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro_name = words[1]
            macro = library.setdefault(rename or macro_name, {"class": "", "size": None, "pins": {}})
            pin = None
        elif macro is None:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = ""
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1].lower()
        elif words[0] == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread SIZE line")
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro_name:
                macro = None
    return library


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    return kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", kit / "sg13g2_sram" / "lef"


def load_library(masters, extra_lefs=(), run_folder=None):
    """LEF views of the given masters: the kit's cells and SRAMs, the run's block views, then --lef files."""
    cell_lef, sram_dir = kit_lefs()
    library = read_lef(cell_lef, {})
    for master in sorted(masters):
        if master not in library and (sram_dir / f"{master}.lef").is_file():
            read_lef(sram_dir / f"{master}.lef", library)
    if run_folder is not None:
        for view in sorted(Path(run_folder).glob("macros/*/signoff_view.lef")):
            if view.parent.name in masters and view.parent.name not in library:
                read_lef(view, library, rename=view.parent.name)
    for lef in extra_lefs:
        read_lef(lef, library)
    missing = sorted(set(masters) - set(library))
    if missing:
        fail(f"no LEF view of {', '.join(missing[:5])} (give it with --lef)")
    return library


def read_report(folder):
    report = json.loads(existing(folder / "report.json").read_text())
    if "figures" not in report:
        fail(f"{folder / 'report.json'} has no figures")
    return report


def read_instances(path):
    rows = []
    with open(existing(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                rows.append((row[0], row[1], *(float(value) for value in row[2:])))
            except ValueError:
                fail(f"{path}:{number}: unread power {row[2:]}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate (per second) and duty by pin ('instance.PIN') or port, as the simulation wrote them."""
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = existing(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            # the loader that applies the table closes the file
            break
        match = setting.match(line)
        if not match:
            fail(f"{path}:{number}: unread line {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unread figures {line[:80]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_periods(path):
    periods = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["CLOCK"] and len(words) >= 3:
                periods[words[1]] = float(words[2]) * 1e9
    return periods


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


class Netlist:
    """A flat gate-level netlist: instance masters and the net on each pin."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.module = None
        stream = list(tokens(existing(path).read_text()))
        self.stream = stream
        self.position = 0
        self.parse()
        del self.stream

    def error(self, message):
        kind, value = self.stream[min(self.position, len(self.stream) - 1)]
        fail(f"{self.path}: {message} at token {self.position} ({value})")

    def next(self):
        if self.position >= len(self.stream):
            self.error("unexpected end")
        token = self.stream[self.position]
        self.position += 1
        return token

    def expect(self, value):
        kind, got = self.next()
        if got != value:
            self.position -= 1
            self.error(f"expected '{value}'")

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def parse(self):
        while self.position < len(self.stream):
            kind, value = self.next()
            if value != "module":
                self.error("expected module")
            if self.module is not None:
                fail(f"{self.path}: more than one module, a flat netlist is expected")
            self.module = self.next()[1]
            self.skip_statement()
            while True:
                kind, value = self.next()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                    self.skip_statement()
                elif value == "assign":
                    left = self.net_list()
                    self.expect("=")
                    right = self.net_list()
                    self.expect(";")
                    for a, b in zip(left, right):
                        if a is not None and b is not None:
                            self.aliases[a] = b
                elif kind == "name":
                    self.instance(value)
                else:
                    self.position -= 1
                    self.error("unread statement")

    def bit(self, name):
        if self.peek() == "[":
            self.next()
            index = self.next()[1]
            if self.peek() == ":":
                self.error("part select in a connection")
            self.expect("]")
            return f"{name}[{index}]"
        return name

    def net_list(self):
        """A connection as a list of nets, None for a constant."""
        kind, value = self.next()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.net_list())
                kind, value = self.next()
                if value == "}":
                    return nets
                if value != ",":
                    self.position -= 1
                    self.error("expected ',' or '}'")
        if kind == "number":
            return [None]
        if kind == "name":
            return [self.bit(value)]
        self.position -= 1
        self.error("unread connection")

    def instance(self, master):
        kind, name = self.next()
        if kind != "name":
            self.error("expected an instance name")
        name = self.bit(name)
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            nets = [] if self.peek() == ")" else self.net_list()
            self.expect(")")
            if len(nets) == 1 and nets[0] is not None:
                pins[pin] = nets[0]
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.masters[name] = master
        self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def unit_of(instance, master):
    """The unit of an instance: its path up to the first module instance (u_*), array indices folded."""
    parts = instance.split(".")
    if len(parts) == 1:
        if instance.startswith("spare_"):
            return "(spare cells)"
        return instance if not master.startswith("sg13g2_") else None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(parts[: index + 1]))
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def assign_units(netlist, library, kinds, loads):
    """Units by name, and for cells without a hierarchical name the unit of the named cells they feed."""
    units = {}
    for instance in kinds:
        unit = unit_of(instance, netlist.masters[instance])
        if unit is None and kinds[instance] == "clock":
            unit = "(clock tree)"
        if unit is None and kinds[instance] == "register":
            unit = "(top level)"
        if unit is not None:
            units[instance] = unit

    reached = {}

    def fed(start):
        # iterative walk over the fan-out, because chains of repeaters can be long
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in units:
                reached[instance] = frozenset([units[instance]])
                continue
            if done:
                found = set()
                for load in following(instance):
                    found |= reached.get(load, frozenset())
                reached[instance] = frozenset(found)
                continue
            if instance in reached:
                continue
            reached[instance] = frozenset()
            stack.append((instance, True))
            stack.extend((load, False) for load in following(instance) if load not in reached)
        return reached[start]

    def following(instance):
        directions = library[netlist.masters[instance]]["pins"]
        for pin, net in netlist.pins[instance].items():
            if directions.get(pin) == "output":
                for load, load_pin in loads.get(netlist.resolve(net), ()):
                    if load in kinds:
                        yield load

    for instance in kinds:
        if instance not in units:
            found = fed(instance)
            if len(found) == 1:
                units[instance] = next(iter(found))
            else:
                units[instance] = "(shared logic)" if found else "(top level)"
    return units


def register_group(instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"_reg$", "", re.sub(r"(\[\d+\])+$", "", name))
    name = re.sub(r"_reg$", "", name)
    if name == instance and "." not in name:
        # unnamed or inserted flops (spares): fold every number
        return re.sub(r"\d+", "*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(master, partitions):
    if master in partitions:
        return "partition"
    if SRAM.match(master):
        return "sram"
    if REGISTER.match(master):
        return "register"
    return "other"


def net_loads(netlist, library):
    loads = defaultdict(list)
    for instance, pins in netlist.pins.items():
        directions = library[netlist.masters[instance]]["pins"]
        for pin, net in pins.items():
            if directions.get(pin) in ("input", "inout"):
                loads[netlist.resolve(net)].append((instance, pin))
    return loads


def trace_clocks(netlist, loads, roots):
    """Walk each clock from its port through repeaters, gates and muxes to the pins it clocks."""
    trees = {}
    for root in roots:
        cells = {}
        sinks = []
        frontier = [(root, 0, None, 0)]
        visited = set()
        while frontier:
            following = []
            for net, level, gate, repeaters in frontier:
                for instance, pin in loads.get(net, ()):
                    master = netlist.masters[instance]
                    kind = tree_kind(master)
                    if kind and pin in THROUGH[kind][0]:
                        if instance in visited:
                            continue
                        visited.add(instance)
                        cells[instance] = (level + 1, gate)
                        outputs = [netlist.pins[instance].get(name) for name in THROUGH[kind][1]]
                        outputs = [netlist.resolve(output) for output in outputs if output]
                        if kind == "gate":
                            following += [(output, level + 1, instance, 0) for output in outputs]
                        else:
                            following += [(output, level + 1, gate, repeaters + 1) for output in outputs]
                    else:
                        sinks.append((instance, pin, level + 1, gate, repeaters))
            frontier = following
        trees[root] = {"cells": cells, "sinks": sinks}
    return trees


def tree_kind(master):
    if REPEATER.match(master):
        return "repeater"
    if CLOCK_GATE.match(master):
        return "gate"
    if MUX.match(master):
        return "mux"
    return None


def table(header, rows, note=None):
    columns = list(zip(*([header] + rows))) if rows else [[title] for title in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if note:
        lines += [note, ""]
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--netlist", help="flat Verilog netlist, by default layout/final.v of the run")
    parser.add_argument("--clock", nargs="+", help="clock root ports, by default the run's clocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the kit lacks")
    args = parser.parse_args()

    folder = Path(args.run)
    report = read_report(folder)
    figures = report["figures"]
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    netlist = Netlist(Path(args.netlist) if args.netlist else folder / "layout" / "final.v")
    library = load_library(set(netlist.masters.values()), args.lef, folder)

    # clocks and their periods
    periods = read_clock_periods(folder / "power" / "clocks.log")
    roots = args.clock or list(periods)
    if not roots:
        fail(f"no clocks in {folder / 'power' / 'clocks.log'}, give them with --clock")
    frequency = {}
    for root in roots:
        if root in periods:
            frequency[root] = 1e9 / periods[root]
        elif root in activity and activity[root][0] > 0:
            frequency[root] = activity[root][0] / 2
        else:
            fail(f"clock {root}: no period in clocks.log and no toggles in the activity")
    loads = net_loads(netlist, library)
    trees = trace_clocks(netlist, loads, roots)

    tree_cells = set()
    for tree in trees.values():
        tree_cells.update(tree["cells"])
    partitions = {master for master, view in library.items() if view["class"] == "BLOCK" and not SRAM.match(master)}

    power = {}
    masters = {}
    for instance, master, internal, switching, leakage, total in rows:
        if instance not in netlist.masters and not PHYSICAL.match(master) and not master.startswith("sg13g2_antenna"):
            fail(f"{instance} ({master}) of instances.tsv is not in {netlist.path}")
        power[instance] = (internal, switching, leakage, total)
        masters[instance] = master
    for instance in netlist.masters:
        if instance not in power:
            fail(f"{instance} of the netlist has no row in instances.tsv")

    # the top's table gives each partition zero; the rest of power_mw is shared among them
    notes = []
    listed = sum(value[3] for value in power.values())
    blocks = [instance for instance, master in masters.items() if master in partitions]
    block_power = {}
    if blocks and all(power[instance][3] == 0 for instance in blocks):
        rest = figures["power_mw"] * 1e-3 - listed
        for instance in blocks:
            block_power[instance] = rest / len(blocks)
        notes.append(
            f"instances.tsv lists the {len(blocks)} partitions at 0 W; power_mw less the table's sum "
            f"({rest * 1e3:.3f} mW) is shared equally among them.")

    def total_of(instance):
        return block_power.get(instance, power[instance][3])

    kinds = {}
    for instance, master in masters.items():
        if PHYSICAL.match(master):
            continue
        kinds[instance] = "clock" if instance in tree_cells else classify(master, partitions)

    out = []
    title = f"Power of {report.get('name', folder.name)} at the workload"
    out.append(heading(title, "="))
    activity_ns = figures.get("workload_ns")
    out.append(
        f"Run folder {folder}, verdict {report.get('verdict', 'not given')}. "
        f"Power is sign-off's typical-corner figure over {activity_ns:.0f} ns of the workload.\n"
        if activity_ns else f"Run folder {folder}.\n")
    for note in notes:
        out.append(note + "\n")

    # sign-off figures
    sums = defaultdict(float)
    for instance, kind in kinds.items():
        sums[kind] += total_of(instance)
    internal = sum(value[0] for value in power.values())
    switching = sum(value[1] for value in power.values())
    leakage = sum(value[2] for value in power.values())
    pairs = [
        ("power_mw", listed + sum(block_power.values()), "all instances"),
        ("internal_power_mw", internal, "internal_w column"),
        ("switching_power_mw", switching, "switching_w column"),
        ("leakage_power_mw", leakage, "leakage_w column"),
        ("clock_power_mw", sums["clock"], "clock cells traced below"),
        ("sequential_power_mw", sums["register"], "registers"),
        ("combinational_power_mw", sums["other"], "other logic"),
        ("macro_power_mw", sums["sram"] + sums["partition"], "SRAMs and partitions"),
    ]
    table_rows = []
    for name, value, basis in pairs:
        if name not in figures:
            fail(f"report.json has no {name}")
        table_rows.append([name, f"{figures[name]:.3f}", mw(value), basis])
    out.append(heading("Sign-off figures"))
    out.append(table(["figure", "sign-off mW", "instances.tsv mW", "summed over"], table_rows))

    # units
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    unit_by_instance = assign_units(netlist, library, kinds, loads)
    for instance, kind in kinds.items():
        unit = unit_by_instance[instance]
        units[unit][kind] += total_of(instance)
        counts[unit]["cells"] += 1
        counts[unit][kind] += 1
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    header = ["unit", "cells", "flops", "registers mW", "clock mW", "SRAM mW", "partitions mW", "other mW", "total mW"]
    table_rows = []
    for unit in order + ["total"]:
        if unit == "total":
            values = {kind: sum(units[name][kind] for name in units) for kind in ("register", "clock", "sram", "partition", "other")}
            cells = sum(counts[name]["cells"] for name in units)
            flops = sum(counts[name]["register"] for name in units)
        else:
            values = units[unit]
            cells = counts[unit]["cells"]
            flops = counts[unit]["register"]
        table_rows.append([unit, cells, flops] + [mw(values.get(kind, 0.0)) for kind in ("register", "clock", "sram", "partition", "other")]
                          + [mw(sum(values.values()))])
    out.append(heading("Power by unit"))
    out.append(table(header, table_rows,
                     "Cells are counted without filler and decap cells. Clock cells are those on the traced clock "
                     "trees (repeaters, clock gates and clock muxes). A cell without a hierarchical name (unnamed "
                     "logic, the router's repeaters and tie cells) is given to the unit of the named cells that it "
                     "feeds, or to shared logic where it feeds several units. Unnamed clock cells form the clock "
                     "tree row."))

    # registers and their clocks
    clock_of = {}
    for root, tree in trees.items():
        for instance, pin, level, gate, repeaters in tree["sinks"]:
            if REGISTER.match(netlist.masters[instance]) and pin == "CLK" and instance not in clock_of:
                clock_of[instance] = (root, gate)
    groups = defaultdict(list)
    for instance, kind in kinds.items():
        if kind == "register":
            groups[register_group(instance)].append(instance)

    def rate(instance):
        for pin in ("Q", "Q_N"):
            if f"{instance}.{pin}" in activity:
                return activity[f"{instance}.{pin}"][0]
        return None

    table_rows = []
    unmapped = []
    for group in sorted(groups, key=lambda name: -sum(total_of(instance) for instance in groups[name])):
        members = groups[group]
        watts = sum(total_of(instance) for instance in members)
        gated = [instance for instance in members if instance in clock_of and clock_of[instance][1]]
        clocked = [instance for instance in members if instance in clock_of]
        duties = [activity.get(f"{clock_of[instance][1]}.GATE", (None, None))[1] for instance in gated]
        toggles = [(rate(instance), frequency[clock_of[instance][0]]) for instance in clocked if instance not in gated]
        toggles = [(value, hertz) for value, hertz in toggles if value is not None]
        if len(clocked) < len(members):
            tied = sum("CLK" not in netlist.pins[instance] for instance in members)
            reason = f"{len(members) - len(clocked)} of {len(members)} flops on no traced clock"
            unmapped.append((group, reason + (f", {tied} with the clock pin tied off" if tied else "")))
            load, basis = "", "no clock"
        elif gated and None in duties:
            unmapped.append((group, "a clock gate without GATE activity"))
            load, basis = "", "no activity"
        elif gated and len(gated) == len(members):
            load, basis = f"{sum(duties) / len(duties):.4f}", "gate enable"
        elif not gated and toggles:
            load, basis = f"{max(value / (2 * hertz) for value, hertz in toggles):.4f}", "Q toggles"
        elif gated:
            load = f"{sum(duties) / len(duties):.4f}"
            basis = f"gate enable ({len(gated)} of {len(members)} gated)"
        else:
            unmapped.append((group, "no Q activity"))
            load, basis = "", "no activity"
        roots_used = sorted({clock_of[instance][0] for instance in clocked})
        table_rows.append([group, len(members), mw(watts), f"{watts / len(members) * 1e6:.2f}", load, basis,
                           " ".join(roots_used)])
    out.append(heading("Registers by group"))
    out.append(table(
        ["group", "flops", "mW", "uW per flop", "loads per cycle", "from", "clock"], table_rows,
        "Loads per cycle is the enable duty of the group's clock gate where every flop is gated (mean over its "
        "gates). For an ungated group it is the largest Q toggle rate of the group divided by twice the clock "
        "frequency (two edges per cycle would be a toggle every cycle), so it is a lower bound: the fraction of "
        "cycles in which some flop of the group changes its data."))
    out.append(f"{len(unmapped)} of {len(groups)} groups could not be given a load fraction"
               + (":\n\n" + "\n".join(f"* {group}: {reason}" for group, reason in unmapped) + "\n" if unmapped else ".\n"))

    # clock trees
    out.append(heading("Clock tree by level"))
    for root, tree in trees.items():
        if not tree["cells"] and not tree["sinks"]:
            out.append(f"Clock {root} reaches nothing in the netlist.\n")
            continue
        levels = defaultdict(lambda: [0, 0.0])
        for instance, (level, gate) in tree["cells"].items():
            entry = levels[(level, netlist.masters[instance])]
            entry[0] += 1
            entry[1] += total_of(instance)
        table_rows = [[level, master, count, mw(watts)] for (level, master), (count, watts) in sorted(levels.items())]
        tree_watts = sum(total_of(instance) for instance in tree["cells"])
        table_rows.append(["all", "", len(tree["cells"]), mw(tree_watts)])
        out.append(table(["level", "cell", "count", "mW"], table_rows,
                         f"Clock {root} at {frequency[root] / 1e6:.2f} MHz. Level 1 is driven by the port."))
        sink_kinds = defaultdict(list)
        for instance, pin, level, gate, repeaters in tree["sinks"]:
            master = netlist.masters[instance]
            if REGISTER.match(master) and pin == "CLK":
                kind = "register clock pins"
            elif master in partitions or SRAM.match(master):
                kind = f"{master} pin {pin}"
            elif master.startswith("sg13g2_antenna"):
                kind = "antenna diodes"
            else:
                kind = f"other loads ({master} pin {pin})"
            sink_kinds[kind].append(level)
        table_rows = [[kind, len(depths), min(depths), max(depths)] for kind, depths in sorted(sink_kinds.items())]
        out.append(table(["load", "count", "least level", "most level"], table_rows))

    # clock gates
    out.append(heading("Clock gates"))
    table_rows = []
    for root, tree in trees.items():
        for gate, (level, upper) in sorted(tree["cells"].items()):
            if not CLOCK_GATE.match(netlist.masters[gate]):
                continue
            direct = 0
            buffered = 0
            gate_groups = set()
            for instance, pin, sink_level, sink_gate, repeaters in tree["sinks"]:
                if sink_gate == gate and REGISTER.match(netlist.masters[instance]):
                    direct += repeaters == 0
                    buffered += repeaters > 0
                    gate_groups.add(register_group(instance))
            below = sum(total_of(instance) for instance, (cell_level, cell_gate) in tree["cells"].items() if cell_gate == gate)
            enable = activity.get(f"{gate}.GATE")
            pulses = activity.get(f"{gate}.GCLK")
            names = sorted(gate_groups)
            shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
            table_rows.append([gate, netlist.pins[gate].get("GATE", "-"), direct, buffered, shown or "-",
                               f"{enable[1]:.4f}" if enable else "no activity",
                               f"{pulses[0] / (2 * frequency[root]):.4f}" if pulses else "no activity",
                               f"{total_of(gate) * 1e6:.2f}", mw(below)])
    if table_rows:
        out.append(table(["gate", "GATE net", "direct", "buffered", "groups", "enable duty", "GCLK pulses per cycle",
                          "gate uW", "tree below mW"], table_rows,
                         "Direct flops sit on the gate's own GCLK net, buffered ones behind clock repeaters. "
                         "GCLK pulses per cycle is a check on the enable duty, from the gated clock's toggles."))
    else:
        out.append("The netlist has no clock gate on the traced clocks.\n")

    print("\n".join(out))


if __name__ == "__main__":
    main()
