#!/usr/bin/env python3
"""Write the figures of each level's sign-off report as rows of runs/signoff.csv."""

import argparse
import csv
import json
import sys

# the figures that sign-off's record check compares with a later run
FIGURES = [
    "bench_repetition_cycles", "bench_steady_start_ns", "bench_steady_end_ns", "synth_cells", "cell_area_um2",
    "core_area_um2", "die_area_um2", "wire_length_um", "power_mw", "period_ns", "setup_slack_ns", "hold_slack_ns",
    "timed_endpoints", "exceptions", "excepted_endpoints", "max_delays_ns",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LEVEL=path/to/report.json")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    for item in args.reports:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"expected LEVEL=REPORT, got {item}")
        report = json.load(open(path))
        figures = report["figures"]
        for name in FIGURES:
            if name not in figures:
                sys.exit(f"{path}: no figure {name}")
            value = figures[name]
            rows.append([level, name, f"{value:.6g}" if isinstance(value, float) else value])

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
