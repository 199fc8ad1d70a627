#!/usr/bin/env python3
"""Compare a shift simulation's strobes with the chains of the scan description."""

import argparse
import json
import sys

TAPS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]


def read_stream(path):
    intended, strobed, taps = [], [], []
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            continue
        # the words are printed MSB first
        intended.append(fields[1][::-1])
        strobed.append(fields[2][::-1])
        taps.append([word[::-1] for word in fields[3:]])
    return intended, strobed, taps


def delay_of(source, sink):
    """Smallest delay at which every later strobe equals the source, or None."""
    count = len(sink)
    for delay in range(1, count - 16):
        if all(sink[t] == source[t - delay] for t in range(delay, count)):
            return delay
    return None


def check_link(name, source, sink, expected, inverted, minimum_compared):
    if inverted:
        source = ["1" if b == "0" else "0" if b == "1" else b for b in source]
    count = len(sink)
    errors = []
    if count - expected < minimum_compared:
        errors.append(f"{name}: only {count - expected} bits compared, {minimum_compared} needed")
    wrong = [t for t in range(expected, count) if sink[t] != source[t - expected]]
    if wrong:
        first = wrong[0]
        errors.append(f"{name}: {len(wrong)} strobes differ from scan_in delayed by {expected}, first at "
                      f"cycle {first} (got {sink[first]}, expected {source[first - expected]})")
    measured = delay_of(source, sink)
    return measured, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description")
    parser.add_argument("stream")
    parser.add_argument("--shifts", action="store_true", help="print the shift count the test needs and stop")
    args = parser.parse_args()

    description = json.load(open(args.description))
    longest = description["longest_chain"]
    if args.shifts:
        print(2 * longest + 64)
        return 0

    intended, strobed, taps = read_stream(args.stream)
    if len(strobed) < 2 * longest:
        print(f"FAIL: {len(strobed)} shifts simulated, the longest chain ({longest}) needs {2 * longest}")
        return 1

    failures = []
    lengths = []
    for chain in description["chains"]:
        index = chain["index"]
        out_index = int(chain["scan_out"][len("scan_out["):-1])
        source = [word[index] for word in intended]
        sink = [word[out_index] for word in strobed]
        measured, errors = check_link(f"chain {index}", source, sink, chain["length"], chain["inverted"],
                                      longest)
        failures += errors
        if measured != chain["length"]:
            failures.append(f"chain {index}: measured length {measured}, described {chain['length']}")

        # partition boundaries, where the top's harness records them; the top's own cells are covered by
        # the end-to-end check
        segment_lengths = []
        if description["design"] != "prach_branch" and any(s["group"] in TAPS for s in chain["segments"]):
            previous = source
            previous_name = chain["scan_in"]
            for segment in chain["segments"]:
                segment_lengths.append(f"{segment['group']} {segment['length']}")
                if segment["group"] not in TAPS:
                    continue
                tap = TAPS.index(segment["group"])
                bit = int(segment["scan_out"][len("scan_out["):-1])
                here = [word[tap][bit] for word in taps]
                measured_segment, errors = check_link(
                    f"chain {index} {previous_name} to {segment['group']}.{segment['scan_out']}",
                    previous, here, segment["length"], segment["inverted"], longest)
                failures += errors
                if measured_segment != segment["length"]:
                    failures.append(f"chain {index} in {segment['group']}: measured {measured_segment}, "
                                    f"described {segment['length']}")
                previous = here
                previous_name = f"{segment['group']}.{segment['scan_out']}"
        detail = f" ({', '.join(segment_lengths)})" if segment_lengths else ""
        lengths.append(f"chain {index:2d} {chain['scan_in']} -> {chain['scan_out']}: described "
                       f"{chain['length']}, measured {measured}{detail}")

    print("\n".join(lengths))
    for failure in failures:
        print("FAIL:", failure)
    status = "FAIL" if failures else "PASS"
    print(f"SHIFT {status}: {description['design']}, {len(description['chains'])} chains, "
          f"{len(strobed)} shifts, longest chain {longest}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
