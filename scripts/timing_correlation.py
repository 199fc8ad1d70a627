"""Compares the router's endpoint slacks (scripts/timing_correlation.tcl) with sign-off's.

usage: timing_correlation.py SLACKS SIGNOFF_MODE_DIR [COUNT] [--list]
SIGNOFF_MODE_DIR holds sign-off's slow_*/sta.tsv and fast_*/sta.tsv of one mode. For each side
and corner, the worst COUNT endpoints (20) of either timer are compared, and the largest
difference is printed with the worst slack of each; --list prints every such endpoint.
"""

import glob
import sys


def read_signoff(folder, corner):
    found = glob.glob(f"{folder}/{corner}_*/sta.tsv")
    if len(found) != 1:
        sys.exit(f"expected one {corner} sta.tsv in {folder}")
    slacks = {"max": {}, "min": {}}
    with open(found[0]) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, pin, slack = fields[1], fields[5], float(fields[4])
            slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
    return slacks


def read_router(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            side, corner, pin, slack = line.rstrip("\n").split("\t")
            slacks.setdefault((side, corner), {})[pin] = float(slack)
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=slacks.get)[:count]


def main():
    arguments = [word for word in sys.argv[1:] if word != "--list"]
    listing = "--list" in sys.argv
    router = read_router(arguments[0])
    count = int(arguments[2]) if len(arguments) > 2 else 20
    print("side corner  router  signoff  worst_diff  mean_diff  at")
    for corner in ("slow", "fast"):
        signoff = read_signoff(arguments[1], corner)
        for side in ("max", "min"):
            ours = router[(side, corner)]
            theirs = signoff[side]
            pins = [pin for pin in dict.fromkeys(worst(theirs, count) + worst(ours, count))
                    if pin in ours and pin in theirs]
            differences = {pin: ours[pin] - theirs[pin] for pin in pins}
            largest = max(pins, key=lambda pin: abs(differences[pin]))
            mean = sum(differences.values()) / len(pins)
            print(f"{side:4} {corner:6} {min(ours.values()):7.3f} {min(theirs.values()):8.3f} "
                  f"{differences[largest]:+10.3f} {mean:+10.3f}  {largest}")
            if listing:
                for pin in sorted(pins, key=theirs.get):
                    print(f"    {ours[pin]:7.3f} {theirs[pin]:7.3f} {differences[pin]:+7.3f}  {pin}")


if __name__ == "__main__":
    main()
