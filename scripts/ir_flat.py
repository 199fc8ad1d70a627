#!/usr/bin/env python3
"""Static drop of the two levels added: the top's drop where its TopMetal2 straps cross each
partition's TopMetal1 pins, plus the partition's own worst drop fed at those crossings."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def read_summary(path):
    values = {}
    for line in read_text(path).splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in ("power_mw", "drop_VDD_pct", "drop_VSS_pct", "supply_volts", "activity"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def taps(arguments):
    rows = [line.split() for line in read_text(arguments.taps).splitlines() if line.strip()]
    out = Path(arguments.out)
    for net, volts in (("VDD", arguments.volts), ("VSS", 0.0)):
        points = [row for row in rows if len(row) == 3 and row[0] == net]
        if len(points) == 0:
            fail(f"no {net} taps in {arguments.taps}")
        lines = [f"{x}, {y}, {arguments.size}, {volts}" for _, x, y in points]
        (out / f"{arguments.level}.{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{arguments.level} {net}: {len(points)} taps")
    unread = [row for row in rows if len(row) != 3 or row[0] not in ("VDD", "VSS")]
    if unread:
        fail(f"unread lines in {arguments.taps}: {unread[:3]}")


def block_power(arguments):
    summary = read_summary(Path(arguments.summary))
    instances = sorted({row["instance"] for row in csv.DictReader(read_text(arguments.crossings).splitlines())})
    if not instances:
        fail(f"no instances in {arguments.crossings}")
    text = "".join(f"{instance} {summary['power_mw']}\n" for instance in instances)
    Path(arguments.out).write_text(text)
    print(f"{len(instances)} partitions at {summary['power_mw']} mW each")


def plan_split(plan):
    """The shares of the drop by level, from the plan's table under 'IR limit and its split'."""
    text = plan.read_text() if plan.exists() else ""
    section = re.search(r"IR limit and its split\n-+\n(.*?)\n\S[^\n]*\n[-=]+\n", text, re.S)
    if section is None:
        return None
    shares = dict(re.findall(r"\*\s+-\s+(partition|top)\s*\n\s+-\s+([0-9.]+)%", section.group(1)))
    if set(shares) != {"partition", "top"}:
        return None
    return {level: float(share) for level, share in shares.items()}


def top_drop_at(voltages, net, instance, boxes, supply):
    """Worst drop on the top's nodes inside the crossing boxes, else at the partition's terminal."""
    with open(voltages) as handle:
        reader = csv.DictReader(handle)
        columns = {name.lower(): name for name in reader.fieldnames or []}
        x_key = next((columns[c] for c in columns if c.startswith("x")), None)
        y_key = next((columns[c] for c in columns if c.startswith("y")), None)
        volt_key = next((columns[c] for c in columns if "voltage" in c), None)
        if not (x_key and y_key and volt_key):
            fail(f"{voltages}: no x, y and voltage columns in {reader.fieldnames}")
        inside = []
        terminal = []
        for row in reader:
            volts = float(row[volt_key])
            drop = supply - volts if net == "VDD" else volts
            if row.get(columns.get("instance", ""), "") == instance:
                terminal.append(drop)
                continue
            x = float(row[x_key])
            y = float(row[y_key])
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                inside.append(drop)
    if inside:
        return max(inside), f"{len(inside)} top nodes at the crossings"
    if terminal:
        return max(terminal), "the partition's supply terminal in the top's analysis"
    fail(f"{voltages}: no node at the crossings of {instance} and no row for it")


def combine(arguments):
    block = read_summary(Path(arguments.block_summary))
    top = read_summary(Path(arguments.top_summary))
    supply = float(top["supply_volts"])
    limits = tomllib.loads(read_text(arguments.limits))
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{arguments.limits} has no limits.ir_drop_pct")

    split = plan_split(Path(arguments.plan))
    if split is None:
        split = {"partition": 0.6, "top": 1.0}
        split_source = "the plan states no split; 0.6% partition and 1.0% top are taken"
    else:
        split_source = "split as the plan states it"

    # the locked limit is 2% at 1.25 times the workload's power; shift is held to 2% at its own activity
    scale = 1.25 if arguments.mode == "shift" else 1.0
    limit *= scale
    split = {level: share * scale for level, share in split.items()}

    crossings = {}
    for row in csv.DictReader(read_text(arguments.crossings).splitlines()):
        if int(row["cuts"]) == 0:
            continue
        x, y = float(row["x_top_um"]), float(row["y_top_um"])
        half_w, half_h = float(row["width_um"]) / 2, float(row["height_um"]) / 2
        crossings.setdefault((row["instance"], row["net"]), []).append((x - half_w, y - half_h, x + half_w, y + half_h))
    if not crossings:
        fail(f"no crossings in {arguments.crossings}")

    print(f"mode {arguments.mode}")
    print(f"partition: {block['power_mw']} mW, activity {block['activity']}")
    print(f"top: {top['power_mw']} mW with the partitions, activity {top['activity']}")
    print(f"limit {limit:.2f}% per rail, partition {split['partition']:.2f}% + top {split['top']:.2f}% ({split_source})")
    print(f"{'partition':10} {'rail':4} {'top %':>7} {'block %':>8} {'sum %':>7}  result  top drop taken from")
    failed = 0
    for (instance, net), boxes in sorted(crossings.items()):
        voltages = Path(arguments.top_voltages) / f"{net}.voltage.csv"
        if not voltages.exists():
            fail(f"missing {voltages}")
        drop, where = top_drop_at(voltages, net, instance, boxes, supply)
        top_pct = 100 * drop / supply
        block_pct = float(block[f"drop_{net}_pct"])
        total = top_pct + block_pct
        misses = []
        if total > limit:
            misses.append("sum")
        if top_pct > split["top"]:
            misses.append("top share")
        if block_pct > split["partition"]:
            misses.append("partition share")
        failed += bool(misses)
        result = "FAIL " + ", ".join(misses) if misses else "pass"
        print(f"{instance:10} {net:4} {top_pct:7.3f} {block_pct:8.3f} {total:7.3f}  {result:6}  {where}")

    # the top's own cells, held here because the top's sign-off run is fed along every strap
    for net in ("VDD", "VSS"):
        top_pct = float(top[f"drop_{net}_pct"])
        misses = []
        if top_pct > limit:
            misses.append("sum")
        if top_pct > split["top"]:
            misses.append("top share")
        failed += bool(misses)
        result = "FAIL " + ", ".join(misses) if misses else "pass"
        print(f"{'top':10} {net:4} {top_pct:7.3f} {'-':>8} {top_pct:7.3f}  {result:6}  worst at {top.get(f'worst_{net}', 'not given')}")
    for net in ("VDD", "VSS"):
        print(f"partition's own worst on {net}: {block.get(f'worst_{net}', 'not given')}")
    if failed:
        fail(f"{failed} rails over the limit or a share")
    print("PASS")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("taps")
command.add_argument("--taps", required=True)
command.add_argument("--level", required=True)
command.add_argument("--out", required=True)
command.add_argument("--size", type=float, default=10.0)
command.add_argument("--volts", type=float, default=1.2)
command.set_defaults(run=taps)
command = commands.add_parser("block-power")
command.add_argument("--summary", required=True)
command.add_argument("--crossings", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=block_power)
command = commands.add_parser("combine")
command.add_argument("--mode", choices=("func", "shift"), required=True)
command.add_argument("--block-summary", required=True)
command.add_argument("--top-summary", required=True)
command.add_argument("--top-voltages", required=True)
command.add_argument("--crossings", required=True)
command.add_argument("--limits", required=True)
command.add_argument("--plan", required=True)
command.set_defaults(run=combine)
arguments = parser.parse_args()
arguments.run(arguments)
