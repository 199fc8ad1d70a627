#!/usr/bin/env python3
"""Find the SRAM banks of a netlist and write the memory BIST description for chip integration."""

import argparse
import hashlib
import json
import re
import sys

from scan_description import Netlist

CORE_MHZ = 127.5
SRAM_CELL = re.compile(r"RM_IHPSG13_1P_\w+_bist$")
PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]

# start crosses from test_clk through sync_2ff
START_SYNC_CYCLES = 2

# field layouts of the registers that report a run
MBIST_FIELDS = [
    {"bits": "[0]", "capture": "running: a request is pending or a run is in progress", "update": "start (level)"},
    {"bits": "[1]", "capture": "done", "update": "ignored"},
    {"bits": "[2]", "capture": "fail, the OR of the bank fail bits", "update": "ignored"},
    {"bits": "[22:3]", "capture": "fail bit of bank 0 to 19, valid while done is 1", "update": "ignored"},
    {"bits": "[23]", "capture": "0", "update": "ignored"},
]
STATUS_FIELDS = {"[2]": "BIST running", "[3]": "BIST done", "[4]": "BIST fail"}
BIST_FAIL_FIELDS = {"[19:0]": "sticky fail bit of each bank, bits of lanes at or above LANES read 0"}


def digest(path):
    return hashlib.md5(open(path, "rb").read()).hexdigest()


def verilog_number(text):
    text = text.replace("_", "")
    match = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    return int(text)


def constant(path, name):
    text = open(path).read()
    match = re.search(rf"localparam\b[^;=]*\b{name}\s*=\s*([0-9'a-fA-FhdbxX_]+)\s*;", text)
    if not match:
        sys.exit(f"{path}: no constant {name}")
    return verilog_number(match.group(1))


def pattern(path, regex, what):
    match = re.search(regex, open(path).read())
    if not match:
        sys.exit(f"{path}: {what} not found")
    return match


# the march elements as the specification writes them, in its section Memory BIST
def march_from_spec(path):
    text = open(path).read()
    section = re.search(r"\nMemory BIST\n=+\n(.*?)\n\S[^\n]*\n=+\n", text, re.S)
    if not section:
        sys.exit(f"{path}: no section Memory BIST")
    body = section.group(1)
    if "March C-" not in body:
        sys.exit(f"{path}: the section Memory BIST names no March C-")
    block = re.search(r"::\n\n((?:[ \t]+\S[^\n]*\n)+)", body)
    if not block:
        sys.exit(f"{path}: the section Memory BIST has no literal block of march elements")
    elements = re.findall(r"(up|down)\(([rw][01](?:,[rw][01])*)\)", block.group(1))
    if not elements:
        sys.exit(f"{path}: no march elements in the literal block")
    return [f"{order}({operations})" for order, operations in elements]


def bus_width(netlist, pins, pin):
    return len(netlist.expand(pins.get(pin, [])))


def banks_of(netlist, prefix, numbering):
    banks = []
    for cell, name, pins in netlist.instances:
        if not SRAM_CELL.match(cell):
            continue
        number, owner = numbering(name)
        address_bits = bus_width(netlist, pins, "A_ADDR")
        bist_address_bits = bus_width(netlist, pins, "A_BIST_ADDR")
        bits = bus_width(netlist, pins, "A_DIN")
        if address_bits == 0 or bits == 0 or bist_address_bits != address_bits:
            sys.exit(f"{netlist.module}: {name} has {address_bits} address, {bist_address_bits} BIST address "
                     f"and {bits} data pins")
        banks.append({"bank": number, "path": prefix + name, "cell": cell, "words": 2 ** address_bits,
                      "bits": bits, "owner": owner})
    return banks


def lane_number(name):
    match = re.search(r"g_lane\[(\d+)\]", name)
    if not match:
        sys.exit(f"{name}: an SRAM outside the lanes")
    return int(match.group(1))


def hypothesis_number(name):
    match = re.search(r"g_hypothesis\[(\d+)\]", name)
    if not match:
        sys.exit(f"{name}: an SRAM outside the hypothesis banks")
    return int(match.group(1))


def port_list(netlist, names):
    ports = []
    for port in sorted(p for p in netlist.ports if re.fullmatch(names, p)):
        msb, lsb = netlist.widths[port]
        ports.append({"port": port if (msb, lsb) == (0, 0) else f"{port}[{msb}:{lsb}]",
                      "direction": netlist.ports[port]})
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of the hardened partition that the top instantiates")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--spec", default="doc/plan.rst")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lanes = constant(f"{args.rtl}/prach_pkg.sv", "LANES")
    netlist = Netlist(args.netlist)

    # banks, numbered as BIST_FAIL: branch b lane h is 4b + h, the top's hypothesis h is 16 + h
    if netlist.module == "prach_branch":
        banks = banks_of(netlist, "", lambda name: (lane_number(name), f"lane {lane_number(name)}"))
        expected = list(range(lanes))
        partition = None
    else:
        if not args.partition:
            sys.exit(f"{netlist.module}: the top needs --partition")
        partition = Netlist(args.partition)
        instances = {name for cell, name, _ in netlist.instances if cell == partition.module}
        if instances != set(PARTITIONS):
            sys.exit(f"{netlist.module}: partitions {sorted(instances)}, expected {PARTITIONS}")
        banks = banks_of(netlist, "", lambda name: (16 + hypothesis_number(name),
                                                    f"top, hypothesis {hypothesis_number(name)}"))
        for branch, instance in enumerate(PARTITIONS):
            banks += banks_of(partition, f"{instance}/",
                              lambda name, b=branch: (4 * b + lane_number(name),
                                                      f"branch {b}, lane {lane_number(name)}"))
        expected = sorted([4 * b + h for b in range(4) for h in range(lanes)] + [16 + h for h in range(lanes)])
    banks.sort(key=lambda bank: bank["bank"])
    numbers = [bank["bank"] for bank in banks]
    if numbers != expected:
        sys.exit(f"{netlist.module}: banks {numbers}, expected {expected} at LANES = {lanes}")
    shapes = {(bank["cell"], bank["words"], bank["bits"]) for bank in banks}
    if len(shapes) != 1:
        sys.exit(f"{netlist.module}: banks of more than one shape: {sorted(shapes)}")
    cell, words, bits = shapes.pop()

    # record FIFO in the upper words of the last hypothesis's bank
    fifo_depth = constant(f"{args.rtl}/record_fifo.sv", "DEPTH")
    fifo_base = constant(f"{args.rtl}/hypothesis_accumulator.sv", "FIFO_BASE")
    fifo_first = fifo_base * fifo_depth
    fifo_bank = 16 + lanes - 1
    for bank in banks:
        bank["fail_bit"] = bank["bank"]
        if partition is not None and bank["bank"] == fifo_bank:
            if "g_last" not in bank["path"]:
                sys.exit(f"bank {fifo_bank} ({bank['path']}) is not the last hypothesis's")
            bank["record_fifo_words"] = [fifo_first, fifo_first + fifo_depth - 1]
    if fifo_first + fifo_depth != words:
        sys.exit(f"the record FIFO ends at word {fifo_first + fifo_depth - 1} of {words}")

    elements = march_from_spec(args.spec)
    controller = f"{args.rtl}/mbist_controller.sv"
    last = pattern(controller, r"last_op\s*=\s*\(element == \d+'d(\d+)\) && \(index == \d+'d(\d+)\)",
                   "the last operation")
    if int(last.group(1)) + 1 != len(elements) or int(last.group(2)) + 1 != words:
        sys.exit(f"{controller}: the march ends at element {last.group(1)}, word {last.group(2)}, "
                 f"the specification has {len(elements)} elements over {words} words")
    operations_per_word = sum(len(e.split(",")) for e in elements)

    description = {
        "generated": f"by scripts/bist_description.py from {args.netlist}; do not edit",
        "design": netlist.module,
        "netlist": {"path": args.netlist, "md5": digest(args.netlist)},
        "banks": banks,
        "bank_count": len(banks),
        "bank_shape": {"cell": cell, "words": words, "bits": bits},
        "numbering": ("bank 4b + h is lane h of branch b, bank 16 + h is the top's hypothesis bank h"
                      if partition is not None else
                      "bank h is lane h, on bist_fail[h], and is bank 4b + h of the top in u_branch<b>"),
        "compare": (f"a read is compared in the bank's read data register against {bits} copies of the "
                    "command's data bit, and a mismatch sets the bank's sticky fail bit"),
        "access_rule": "no functional access in the cycle before, of or after a change of A_BIST_EN",
    }

    if partition is None:
        description["ports"] = port_list(netlist, r"bist_\w+")
        description["controller"] = "none in the partition, the top's mbist_controller drives the command ports"
        description["command_stages"] = ("the command passes a register at the partition's pins and one "
                                         "beside each bank, and bist_clear clears the fail bits")
        write(args.output, description)
        print(f"{netlist.module}: {len(banks)} banks of {words} x {bits}")
        return

    settle = constant(controller, "SETTLE_CYCLES") + 1
    enable = constant(controller, "ENABLE_CYCLES")
    drain = constant(controller, "DRAIN_CYCLES")
    disable = constant(controller, "DISABLE_CYCLES")
    march = operations_per_word * words
    cycles = settle + enable + march + drain + disable

    jtag = f"{args.rtl}/jtag_tap.sv"
    apb = f"{args.rtl}/apb_registers.sv"
    instruction_bits = int(pattern(jtag, r"localparam logic \[(\d+):0\] IR_MBIST", "IR_MBIST").group(1)) + 1
    mbist_code = constant(jtag, "IR_MBIST")
    register_bits = int(pattern(jtag, r"dr_shift\[(\d+):0\] <= \{tdi", "the MBIST data register").group(1)) + 1

    description["partitions"] = {partition.module: {"path": args.partition, "md5": digest(args.partition),
                                                    "instances": PARTITIONS}}
    description["algorithm"] = {
        "name": "March C-",
        "elements": elements,
        "backgrounds": ["all 0", "all 1"],
        "operations_per_word": operations_per_word,
        "operations": march,
        "banks": "all in parallel, one operation a core cycle",
    }
    description["length"] = {
        "clock": "clk_core",
        "frequency_mhz": CORE_MHZ,
        "request_to_done_cycles": cycles,
        "request_to_done_us": round(cycles / CORE_MHZ, 2),
        "parts_cycles": {"settle": settle, "enable": enable, "march": march, "drain": drain, "disable": disable},
        "start_to_request_cycles": START_SYNC_CYCLES + 1,
        "condition": ("with the datapath idle, otherwise the request waits after the settle cycles until "
                      "every replay in progress has finished and its profiles have returned"),
    }
    description["run"] = {
        "needs": ["test_mode = 0", "rst_core_n high and clk_core running", "jtag_trst_n high and test_clk running"],
        "request": ("start rises in the MBIST data register while done is 0. The request holds fe<b>_ready "
                    "low in every partition that is not busy until the run ends."),
        "sequence": [
            f"A_BIST_EN rises in every bank, the fail bits are cleared, and the march starts {enable} cycles later",
            f"the last compare lands within the {drain} drain cycles, and the fail bits are captured",
            "A_BIST_EN falls, done is set and fe<b>_ready is released",
        ],
        "done": "done and the fail bits are kept until start changes, and clearing start clears done",
        "withdraw": "clearing start while the request waits withdraws it, and during a run does not stop it",
        "again": "a second run needs start cleared and set again",
    }
    description["jtag"] = {
        "instruction_bits": instruction_bits,
        "mbist_instruction": format(mbist_code, f"0{instruction_bits}b"),
        "data_register_bits": register_bits,
        "shift": "least significant bit first",
        "fields": MBIST_FIELDS,
        "steps": [
            "Test-Logic-Reset (jtag_trst_n low, or five test_clk cycles with jtag_tms high), then Run-Test/Idle",
            f"shift the instruction {format(mbist_code, f'0{instruction_bits}b')} (MBIST) and update it",
            f"shift {register_bits} bits with bit 0 = 1 and update: start is set",
            "shift again with bit 0 = 1 until the captured bit 1 (done) is 1, then read bits 2 and 22:3",
            "shift with bit 0 = 0: start and done are cleared, and the bank fail bits stay until the next run",
        ],
        "lag": "captured status is about three test_clk cycles behind the core",
    }
    description["apb"] = {
        "registers": [
            {"name": "STATUS", "address": f"0x{constant(apb, 'ADDR_STATUS'):03X}", "fields": STATUS_FIELDS},
            {"name": "BIST_FAIL", "address": f"0x{constant(apb, 'ADDR_BIST_FAIL'):03X}", "fields": BIST_FAIL_FIELDS},
        ],
        "note": ("read only, from a snapshot of the core status refreshed at least every 16 apb_pclk cycles. "
                 "A run is started only through JTAG."),
    }
    description["record_fifo"] = {
        "bank": fifo_bank,
        "words": [fifo_first, fifo_first + fifo_depth - 1],
        "depth": fifo_depth,
        "effect": [
            "records waiting do not delay a run",
            ("the request blocks the bank's record port from two cycles after it is raised, at least nine cycles "
             "before A_BIST_EN rises, until at least a cycle after A_BIST_EN has fallen"),
            "when the block begins, the records in the bank and in its write buffer are discarded and added to "
            "records_dropped (DETECT[15:0])",
            "a record that completes during the block is dropped and counted",
            "the two output entries are kept, so det_valid and det_* hold until the MAC takes them, and at most "
            "two records survive a run",
        ],
    }
    write(args.output, description)
    print(f"{netlist.module}: {len(banks)} banks of {words} x {bits}, March C- of {march} operations, "
          f"{cycles} core cycles from request to done")


def write(path, description):
    with open(path, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
