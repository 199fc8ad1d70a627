#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHECKS = ("setup", "hold")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
SLACK = re.compile(rf"^slack (\S+) (\S+) (setup|hold) ({NUMBER})$")
ENDPOINT = re.compile(rf"^endpoint (\S+) (\S+) (setup|hold) ({NUMBER}) (\S+)$")


class Failure(Exception):
    pass


def read_figures(paths):
    slacks = {}
    endpoints = {}
    for path in paths:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                line = line.strip()
                if not line:
                    continue
                match = SLACK.match(line)
                if match:
                    mode, corner, check, value = match.groups()
                    key = (mode, corner, check)
                    if key in slacks:
                        raise Failure(f"{path}:{number}: {' '.join(key)} given twice")
                    slacks[key] = float(value)
                    continue
                match = ENDPOINT.match(line)
                if match:
                    mode, corner, check, value, name = match.groups()
                    endpoints.setdefault((mode, corner, check), []).append((float(value), name))
                    continue
                raise Failure(f"{path}:{number}: can't parse '{line}'")
    return slacks, endpoints


# The report names corners in full (slow_1p08V_125C), so each short name must start exactly one of them.
def signoff_figure(figures, check, mode, corner):
    prefix = f"{check}_slack_{mode}_{corner}_"
    keys = [key for key in figures if key.startswith(prefix) and key.endswith("_ns")]
    if len(keys) != 1:
        raise Failure(f"sign-off report: {len(keys)} figures match {prefix}*_ns")
    value = figures[keys[0]]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Failure(f"sign-off report: {keys[0]} is not a number")
    return float(value), keys[0][len(prefix) - len(corner) - 1:-3]


def table(rows):
    header = ["Mode", "Corner", "Setup, views (ns)", "Setup, sign-off (ns)", "Difference (ps)",
              "Hold, views (ns)", "Hold, sign-off (ns)", "Difference (ps)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="slack from the hand-off views against the sign-off report")
    parser.add_argument("figures", nargs="+", help="files of slack and endpoint lines from the timing sessions")
    parser.add_argument("--signoff", required=True, help="the top's sign-off report.json")
    parser.add_argument("--modes", default="func bist shift capture")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--limit-ps", type=float, default=20.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        slacks, endpoints = read_figures(args.figures)
        with open(args.signoff) as report:
            figures = json.load(report).get("figures")
        if not isinstance(figures, dict):
            raise Failure(f"{args.signoff}: no figures")

        rows = []
        marked = []
        for mode in args.modes.split():
            for corner in args.corners.split():
                row = [f"``{mode}``", corner]
                for check in CHECKS:
                    key = (mode, corner, check)
                    if key not in slacks:
                        raise Failure(f"no {check} slack for {mode} at {corner} from the views")
                    views = slacks[key]
                    signoff, corner_name = signoff_figure(figures, check, mode, corner)
                    difference = (views - signoff) * 1000.0
                    text = f"{difference:+.1f}"
                    if abs(difference) > args.limit_ps:
                        text += " (over)"
                        marked.append((mode, corner, check, difference))
                    row += [f"{views:.3f}", f"{signoff:.3f}", text]
                row[1] = f"{corner} (``{corner_name}``)"
                rows.append(row)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL integration_compare: {error}", file=sys.stderr)
        return 1

    text = [table(rows), ""]
    text.append(f"A difference is the slack from the views less sign-off's. \"(over)\" marks "
                f"{len(marked)} differences over {args.limit_ps:g} ps.")
    text.append("")
    text.append("Worst endpoints from the views:")
    text.append("")
    text.append("::")
    text.append("")
    for (mode, corner, check), ends in sorted(endpoints.items()):
        for value, name in ends:
            text.append(f"   {mode:8s} {corner:5s} {check:5s} {value:9.3f}  {name}")
    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")

    for mode, corner, check, difference in marked:
        print(f"over {args.limit_ps:g} ps: {mode} {corner} {check} {difference:+.1f} ps")
    print(f"{args.output}: {len(rows)} rows, {len(marked)} differences over {args.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
