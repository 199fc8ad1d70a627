#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the tester's scan description."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

# tester cycle, counted from the test_clk rising edge at which test_phase rises, 10 ns before the
# top's shift edge
TESTER_PERIOD_NS = 40.0
TEST_CLOCK_PERIOD_NS = 10.0
TEST_CLOCK_RISING_NS = 0.0
TEST_PHASE_NS = (0.0, 10.0)
JTAG_SETTLE_NS = 4.0

GROUP_EDGES_NS = {"top": 10.0, "u_branch3": 15.0, "u_branch2": 20.0, "u_branch1": 25.0, "u_branch0": 30.0}
GROUP_CLOCKS = {"top": "shift_clk_top", "u_branch3": "shift_clk_b3", "u_branch2": "shift_clk_b2",
                "u_branch1": "shift_clk_b1", "u_branch0": "shift_clk_b0"}
PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]

# from a group's edge at the test_clk pin to the top's registers, or to its partition's clock pin,
# and from that pin to the partition's registers
REGISTER_DELAY_NS = (1.0, 3.0)
PARTITION_INSERTION_NS = 1.5

# Each input changes this long after the edge of the group that takes it, once that group has
# clocked, and each output is strobed this long before the next edge of the group that launches
# it, each within the tester's edge accuracy. The constraints state the same figures.
DRIVE_AFTER_EDGE_NS = 5.0
STROBE_BEFORE_EDGE_NS = 5.0
EDGE_ACCURACY_NS = 0.5

# scan_en changes between u_branch0's edge and the top's next one, where no group clocks
SCAN_ENABLE_AFTER_TOP_NS = 25.0

# every port of a level falls in exactly one class
TOP_PORTS = [
    ("test_clock", r"test_clk"),
    ("free_clock", r"clk_core|apb_pclk"),
    ("static", r"test_mode|jtag_trst_n"),
    ("reset", r"rst_core_n|apb_presetn"),
    ("scan_in", r"scan_in"),
    ("scan_enable", r"scan_en"),
    ("scan_out", r"scan_out"),
    ("jtag_input", r"jtag_tms|jtag_tdi"),
    ("jtag_output", r"jtag_tdo"),
    ("test_phase", r"test_phase"),
    ("input", r"fe\d_(valid|iq|sc|rep)|corr_in_\w+|det_ready|dl_in_\w+|apb_(psel|penable|pwrite|paddr|pwdata)"),
    ("output", r"fe\d_ready|corr_out\d_\w+|det_(valid|zone|lag|hyp|peak|replay)|dl_out_\w+|apb_(prdata|pready|pslverr)"),
]
PARTITION_PORTS = [
    ("shift_clock", r"clk"),
    ("static", r"test_mode"),
    ("reset", r"rst_n"),
    ("scan_in", r"scan_in"),
    ("scan_enable", r"scan_en"),
    ("scan_out", r"scan_out"),
    ("tester_input", r"fe_(valid|iq|sc|rep)"),
    ("tester_output", r"fe_ready"),
    ("top_input", r"cfg_\w+|bist_(en|men|wen|ren|addr|data|clear)"),
    ("top_output", r"corr_\w+|sts_\w+|bist_fail"),
]
# jtag_tms at 1 keeps the TAP in Test-Logic-Reset, so MBIST start stays 0 and capture sees a known start
HELD = {"test_mode": 1, "jtag_trst_n": 1, "rst_core_n": 1, "apb_presetn": 1, "jtag_tms": 1}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

TRANSPARENT = {
    re.compile(r"sg13g2_buf_\d+$"): ("A", "X", False),
    re.compile(r"sg13g2_dlygate4sd\d_\d+$"): ("A", "X", False),
    re.compile(r"sg13g2_inv_\d+$"): ("A", "Y", True),
}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.module is None:
            sys.exit(f"{self.path}: no module found")

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = tokens[1]
            return
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            width = (0, 0)
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [t for t in rest if t != ","]:
                name = net_name(name)
                self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            left, right = split_at(tokens[1:], "=")
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            for target, source in zip(left_bits, right_bits):
                self.alias[target] = source
            return
        cell = head
        name = net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = tokens[index + 3:end]
            index = end + 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        self.instances.append((cell, name, pins))

    def expand(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            for part in split_all(tokens[1:-1], ","):
                bits.extend(self.expand(part))
            return bits
        if re.match(r"\d+'", tokens[0]):
            return ["'const"]
        name = net_name(tokens[0])
        if len(tokens) > 1 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths and self.widths[name] != (0, 0):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def split_at(tokens, separator):
    index = tokens.index(separator)
    return tokens[:index], tokens[index + 1:]


def split_all(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "{(":
            depth += 1
        elif token in "})":
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def transparent(cell):
    for pattern, pins in TRANSPARENT.items():
        if pattern.match(cell):
            return pins
    return None


class Connectivity:
    """Loads of every net, for the pins that can carry a chain."""

    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.drivers = {}
        self.visited = set()
        for cell, name, pins in netlist.instances:
            bits = {}
            width = blocks[cell].widths if cell in blocks else {}
            for pin, expr in pins.items():
                nets = [netlist.resolve(n) for n in netlist.expand(expr)]
                if pin in width and width[pin] != (0, 0):
                    msb, lsb = width[pin]
                    step = -1 if msb >= lsb else 1
                    for bit, net in zip(range(msb, lsb + step, step), nets):
                        bits[f"{pin}[{bit}]"] = net
                elif nets:
                    bits[pin] = nets[0]
            if SCAN_FLOP.match(cell):
                if "SCD" in bits:
                    self.loads[bits["SCD"]].append(("flop", name, None))
                for pin, inverted in (("Q", False), ("Q_N", True)):
                    if pin in bits:
                        self.drivers[bits[pin]] = ("flop", name, inverted)
            elif cell in blocks:
                for pin, net in bits.items():
                    if pin.startswith("scan_in["):
                        self.loads[net].append(("block", name, pin))
                    elif pin.startswith("scan_out["):
                        self.drivers[net] = ("block", name, pin)
            else:
                pins_used = transparent(cell)
                if pins_used and pins_used[0] in bits and pins_used[1] in bits:
                    self.loads[bits[pins_used[0]]].append(("buffer", bits[pins_used[1]], pins_used[2]))
        for port, direction in netlist.ports.items():
            if direction != "output":
                continue
            for bit in netlist.expand([port]):
                self.loads[netlist.resolve(bit)].append(("port", bit, None))

    # the next chain element behind a net, through buffers and inverters
    def next_element(self, net):
        found = []
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            for kind, target, extra in self.loads.get(current, []):
                if kind == "buffer":
                    stack.append((target, inverted ^ extra))
                elif kind == "port" and not target.startswith("scan_out["):
                    continue
                else:
                    found.append((kind, target, extra, inverted))
        return found


def trace(connectivity, start_net, partition_chains, where):
    """Follow one chain from a net to an output port; a partition counts as one segment."""
    netlist = connectivity.netlist
    segments = []
    own = {"group": "top", "cells": [], "inverted_cells": []}
    inverted = False
    since_segment = False
    net = netlist.resolve(start_net)
    while True:
        found = connectivity.next_element(net)
        if len(found) != 1:
            names = ", ".join(f"{k} {t}" for k, t, _, _ in found) or "nothing"
            sys.exit(f"{where}: net {net} continues to {names}")
        kind, target, pin, polarity = found[0]
        inverted ^= polarity
        since_segment ^= polarity
        if kind == "port":
            if own["cells"]:
                own["inverted"] = since_segment
                segments.append(own)
            return segments, target, inverted
        if kind == "flop":
            if target in connectivity.visited:
                sys.exit(f"{where}: {target} is reached twice")
            connectivity.visited.add(target)
            if since_segment:
                own["inverted_cells"].append(len(own["cells"]))
            own["cells"].append(target)
            net, flop_inversion = connectivity.flop_output(target)
            inverted ^= flop_inversion
            since_segment ^= flop_inversion
            continue
        if own["cells"]:
            sys.exit(f"{where}: flops of the top sit between partitions, before {target}")
        index = int(pin[len("scan_in["):-1])
        chain = partition_chains[index]
        out_pin = chain["scan_out"]
        inverted ^= chain["inverted"]
        since_segment ^= chain["inverted"]
        segments.append({"group": target, "partition_chain": index, "scan_in": pin, "scan_out": out_pin,
                         "length": chain["length"], "inverted": since_segment})
        since_segment = False
        net = connectivity.block_output(target, out_pin)
        if net is None:
            sys.exit(f"{where}: {target}.{out_pin} is open")


def attach_outputs(connectivity):
    flop_out = {}
    block_out = {}
    for net, (kind, name, extra) in connectivity.drivers.items():
        if kind == "flop":
            flop_out.setdefault(name, []).append((net, extra))
        else:
            block_out[(name, extra)] = net

    def flop_output(name):
        outputs = flop_out.get(name, [])
        for net, inverted in outputs:
            if connectivity.next_element(net):
                return net, inverted
        sys.exit(f"flop {name} drives no chain element")

    connectivity.flop_output = flop_output
    connectivity.block_output = lambda name, pin: block_out.get((name, pin))


def describe_chains(netlist, partition_chains, blocks):
    connectivity = Connectivity(netlist, blocks)
    attach_outputs(connectivity)
    chains = []
    for bit in sorted(netlist.expand(["scan_in"]), key=lambda b: int(b[len("scan_in["):-1])):
        segments, out_port, inverted = trace(connectivity, bit, partition_chains, f"{netlist.module} {bit}")
        for segment in segments:
            if "cells" in segment:
                segment["length"] = len(segment["cells"])
        chains.append({
            "index": int(bit[len("scan_in["):-1]),
            "scan_in": bit,
            "scan_out": out_port,
            "length": sum(s["length"] for s in segments),
            "inverted": inverted,
            "segments": segments,
        })
    outputs = [c["scan_out"] for c in chains]
    if len(set(outputs)) != len(outputs):
        sys.exit(f"{netlist.module}: two chains end on one output")
    return chains


def digest(path):
    return hashlib.md5(open(path, "rb").read()).hexdigest()


def classify(netlist, classes):
    found = defaultdict(list)
    for port in sorted(netlist.ports):
        matches = [name for name, pattern in classes if re.fullmatch(pattern, port)]
        if len(matches) != 1:
            sys.exit(f"{netlist.module}: port {port} falls in {len(matches)} port classes")
        found[matches[0]].append(port)
    return found


def port_text(netlist, port):
    msb, lsb = netlist.widths[port]
    return port if (msb, lsb) == (0, 0) else f"{port}[{msb}:{lsb}]"


def port_group(port):
    match = re.match(r"fe(\d)_", port)
    return f"u_branch{match.group(1)}" if match else "top"


def check_groups(order):
    if sorted(order) != sorted(GROUP_EDGES_NS):
        sys.exit(f"the chains pass the groups {', '.join(order)}, not the five stagger groups")
    for launch, capture in zip(order, order[1:]):
        if GROUP_EDGES_NS[launch] <= GROUP_EDGES_NS[capture]:
            sys.exit(f"the chains pass from {launch} to {capture}, an earlier edge to a later one")


def hand_overs(order):
    top = GROUP_EDGES_NS["top"]
    links = [{"from": "scan_in", "to": order[0], "launch_ns": top + DRIVE_AFTER_EDGE_NS,
              "stable_ns": top + DRIVE_AFTER_EDGE_NS + EDGE_ACCURACY_NS,
              "capture_ns": GROUP_EDGES_NS[order[0]]}]
    for launch, capture in zip(order, order[1:]):
        links.append({"from": launch, "to": capture, "launch_ns": GROUP_EDGES_NS[launch],
                      "capture_ns": TESTER_PERIOD_NS + GROUP_EDGES_NS[capture]})
    links.append({"from": order[-1], "to": "scan_out", "launch_ns": GROUP_EDGES_NS[order[-1]],
                  "capture_ns": TESTER_PERIOD_NS + GROUP_EDGES_NS[order[-1]] - STROBE_BEFORE_EDGE_NS})
    for link in links:
        link["setup_ns"] = link["capture_ns"] - link.get("stable_ns", link["launch_ns"])
        link["hold_ns"] = link["launch_ns"] + TESTER_PERIOD_NS - link["capture_ns"]
    return links


def top_protocol(netlist, order):
    ports = classify(netlist, TOP_PORTS)
    for port in HELD:
        if port not in netlist.ports:
            sys.exit(f"{netlist.module}: no port {port} to hold")

    drive = [{"ports": [port_text(netlist, p) for p in ports["scan_in"]], "taken_by": order[0]},
             {"ports": [port_text(netlist, p) for p in ports["scan_enable"]], "taken_by": "every group"}]
    strobe = [{"ports": [port_text(netlist, p) for p in ports["scan_out"]], "launched_by": order[-1]}]
    for group in sorted(GROUP_EDGES_NS, key=GROUP_EDGES_NS.get):
        inputs = [port_text(netlist, p) for p in ports["input"] if port_group(p) == group]
        outputs = [port_text(netlist, p) for p in ports["output"] if port_group(p) == group]
        if inputs:
            drive.append({"ports": inputs, "taken_by": group})
        if outputs:
            strobe.append({"ports": outputs, "launched_by": group})
    top = GROUP_EDGES_NS["top"]
    drive[0].update(change_ns=top + DRIVE_AFTER_EDGE_NS, stable_ns=top + DRIVE_AFTER_EDGE_NS + EDGE_ACCURACY_NS,
                    timed_against="top")
    drive[1].update(change_ns=top + SCAN_ENABLE_AFTER_TOP_NS, timed_against="every group, in capture, as an input of u_branch0's group")
    for entry in drive[2:]:
        edge = GROUP_EDGES_NS[entry["taken_by"]]
        entry.update(change_ns=edge + DRIVE_AFTER_EDGE_NS, stable_ns=edge + DRIVE_AFTER_EDGE_NS + EDGE_ACCURACY_NS,
                     timed_against=entry["taken_by"])
    for entry in strobe:
        edge = TESTER_PERIOD_NS + GROUP_EDGES_NS[entry["launched_by"]]
        entry.update(strobe_ns=edge - STROBE_BEFORE_EDGE_NS,
                     valid_ns=[edge - STROBE_BEFORE_EDGE_NS - EDGE_ACCURACY_NS, edge - STROBE_BEFORE_EDGE_NS + EDGE_ACCURACY_NS],
                     shows="the state that the group's edge of this tester cycle launched")

    rising = [TEST_CLOCK_RISING_NS + k * TEST_CLOCK_PERIOD_NS for k in range(4)]
    falling = [TEST_CLOCK_RISING_NS + TEST_CLOCK_PERIOD_NS / 2 + k * TEST_CLOCK_PERIOD_NS for k in range(4)]
    jtag = [
        {"ports": ports["jtag_input"], "change": f"within {JTAG_SETTLE_NS} ns after a test_clk rising edge"},
        {"ports": ports["jtag_output"], "change": "after a test_clk falling edge"},
        {"ports": ports["test_phase"], "change": f"within {JTAG_SETTLE_NS} ns after a test_clk rising edge",
         "rises_ns": TEST_PHASE_NS[0], "falls_ns": TEST_PHASE_NS[1]},
    ]
    return {
        "period_ns": TESTER_PERIOD_NS,
        "cycle_start": "test_clk rising edge at which test_phase rises, 10 ns before the top's shift edge",
        "test_clock": {"port": "test_clk", "period_ns": TEST_CLOCK_PERIOD_NS, "rising_ns": rising,
                       "falling_ns": falling},
        "register_delay_ns": list(REGISTER_DELAY_NS),
        "edge_accuracy_ns": EDGE_ACCURACY_NS,
        "drive": drive,
        "strobe": strobe,
        "jtag": jtag,
        "held": HELD,
        "resets": {"ports": ports["reset"], "rule": "held inactive, changed only while the shift clocks are still"},
        "free": {"ports": ports["free_clock"], "rule": "reach no register in shift and capture"},
    }


def partition_protocol(netlist):
    ports = classify(netlist, PARTITION_PORTS)
    chain_order = PARTITIONS + ["top"]
    edges = {group: GROUP_EDGES_NS[group] for group in PARTITIONS}
    top = GROUP_EDGES_NS["top"]

    def span(values):
        values = list(values)
        return [min(values), max(values)]

    def texts(name):
        return [port_text(netlist, p) for p in ports[name]]

    # times after the partition's own clk edge, over its four places in the top
    relative = [
        {"ports": texts("tester_input"), "from": "tester, through the top's pins",
         "change_ns": [DRIVE_AFTER_EDGE_NS, DRIVE_AFTER_EDGE_NS],
         "stable_ns": [DRIVE_AFTER_EDGE_NS + EDGE_ACCURACY_NS] * 2},
        {"ports": texts("scan_enable"), "from": "tester, through the top's pins",
         "change_ns": span(top + SCAN_ENABLE_AFTER_TOP_NS - e for e in edges.values())},
        {"ports": texts("tester_output"), "to": "tester, through the top's pins",
         "valid_ns": [TESTER_PERIOD_NS - STROBE_BEFORE_EDGE_NS - EDGE_ACCURACY_NS,
                      TESTER_PERIOD_NS - STROBE_BEFORE_EDGE_NS + EDGE_ACCURACY_NS],
         "strobe_ns": [TESTER_PERIOD_NS - STROBE_BEFORE_EDGE_NS, TESTER_PERIOD_NS - STROBE_BEFORE_EDGE_NS]},
        {"ports": texts("top_input"), "from": "top registers",
         "launch_ns": span(top - e for e in edges.values())},
        {"ports": texts("top_output"), "to": "top registers",
         "capture_ns": span(top + TESTER_PERIOD_NS - e for e in edges.values())},
        {"ports": texts("scan_in"), "from": "the group before it in the chain, or the tester",
         "change_ns": span(GROUP_EDGES_NS[chain_order[i - 1]] - e if i else TESTER_PERIOD_NS + top + DRIVE_AFTER_EDGE_NS - e
                           for i, e in enumerate(edges.values()))},
        {"ports": texts("scan_out"), "to": "the group after it in the chain",
         "capture_ns": span(TESTER_PERIOD_NS + GROUP_EDGES_NS[chain_order[i + 1]] - e
                            for i, e in enumerate(edges.values()))},
    ]
    return {
        "cycle": "the tester cycle of the top's scan description, in which each instance is one group",
        "instances": [{"instance": group, "clock": GROUP_CLOCKS[group], "edge_ns": edge}
                      for group, edge in edges.items()],
        "relative_to_own_edge": relative,
        "register_delay_ns": list(REGISTER_DELAY_NS),
        "edge_accuracy_ns": EDGE_ACCURACY_NS,
        "held": {port: 1 for port in ports["static"] + ports["reset"]},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a hardened partition instantiated by the top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    blocks = {}
    partition_descriptions = {}
    for path in args.partition:
        block = Netlist(path)
        chains = describe_chains(block, {}, {})
        for chain in chains:
            chain["segments"][0]["group"] = block.module
        blocks[block.module] = block
        partition_descriptions[block.module] = {"netlist": path, "md5": digest(path), "chains": chains}

    netlist = Netlist(args.netlist)
    instances = {name: cell for cell, name, _ in netlist.instances if cell in blocks}
    if len(set(instances.values())) > 1:
        sys.exit("more than one partition module")
    partition_chains = {}
    if instances:
        module = next(iter(instances.values()))
        for chain in partition_descriptions[module]["chains"]:
            index = int(chain["scan_in"][len("scan_in["):-1])
            partition_chains[index] = {"scan_out": chain["scan_out"], "length": chain["length"],
                                       "inverted": chain["inverted"]}
    chains = describe_chains(netlist, partition_chains, blocks)
    if not instances:
        for chain in chains:
            chain["segments"][0]["group"] = netlist.module

    order = [s["group"] for s in chains[0]["segments"]]
    for chain in chains:
        if [s["group"] for s in chain["segments"]] != order:
            sys.exit(f"{chain['scan_in']} passes the groups in another order")

    if instances:
        check_groups(order)
        groups = [{"name": g, "module": instances.get(g, netlist.module), "clock": GROUP_CLOCKS[g],
                   "edge_ns": GROUP_EDGES_NS[g],
                   "registers_ns": [GROUP_EDGES_NS[g] + REGISTER_DELAY_NS[0],
                                    GROUP_EDGES_NS[g] + REGISTER_DELAY_NS[1]
                                    + (PARTITION_INSERTION_NS if g in PARTITIONS else 0.0)]} for g in order]
        capture = [{"order": i + 1, "group": g, "clock": GROUP_CLOCKS[g], "edge_ns": GROUP_EDGES_NS[g]}
                   for i, g in enumerate(sorted(order, key=GROUP_EDGES_NS.get))]
        tester = top_protocol(netlist, order)
        links = hand_overs(order)
        setup = ("test_mode = 1 and jtag_trst_n low for at least 4 test_clk cycles, then high. The first top "
                 "shift edge is the fourth test_clk rising edge after the release, and the first tester cycle "
                 "starts at the test_clk rising edge 10 ns before it, at which test_phase rises. scan_en "
                 "is 1 before that cycle starts.")
    else:
        groups = [{"name": netlist.module, "module": netlist.module, "clock": "clk", "edge_ns": None}]
        capture = [{"order": 1, "group": netlist.module, "clock": "clk", "edge_ns": None}]
        tester = partition_protocol(netlist)
        links = []
        setup = "clk carries the group's shift clock from the top's clock multiplexer while test_mode is 1"

    description = {
        "generated": f"by scripts/scan_description.py from {args.netlist}; do not edit",
        "design": netlist.module,
        "netlist": {"path": args.netlist, "md5": digest(args.netlist)},
        "ports": {"scan_in": port_text(netlist, "scan_in"), "scan_out": port_text(netlist, "scan_out"),
                  "scan_enable": "scan_en", "test_mode": "test_mode"},
        "setup": setup,
        "shift": {"scan_en": 1, "test_mode": 1, "cycles_per_load": max(c["length"] for c in chains)},
        "capture_scan_en": 0,
        "groups": groups,
        "hand_over_rule": "from a later edge to an earlier one, which captures in the next tester cycle",
        "hand_over": links,
        "capture": capture,
        "tester": tester,
        "chain_count": len(chains),
        "longest_chain": max(c["length"] for c in chains),
        "cell_order": "from scan_in to scan_out",
        "inverted_cells": "indices into a segment's cells of the flops that load the complement of the segment's input",
        "chains": chains,
    }
    if partition_descriptions:
        description["partitions"] = partition_descriptions

    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    lengths = " ".join(str(c["length"]) for c in chains)
    print(f"{netlist.module}: {len(chains)} chains, lengths {lengths}")


if __name__ == "__main__":
    main()
