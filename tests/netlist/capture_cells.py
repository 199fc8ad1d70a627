#!/usr/bin/env python3
"""Find the scan positions of the registers that the capture simulation loads and checks."""

import argparse
import json
import re
import sys

PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]


def find(segment, pattern):
    if "inverted_cells" not in segment:
        sys.exit("the scan description has no cell polarity, remake it")
    return [index for index, cell in enumerate(segment["cells"]) if re.match(pattern, cell)]


def top_cell(description, pattern):
    for chain in description["chains"]:
        offset = 0
        for segment in chain["segments"]:
            if "cells" in segment:
                found = find(segment, pattern)
                if found:
                    inverted = found[0] in segment["inverted_cells"]
                    return chain, offset + found[0], inverted ^ inverted_before(chain, segment["group"])
            offset += segment["length"]
    sys.exit(f"no top register matches {pattern}")


def partition_cell(description, partition, group, pattern):
    for chain in partition["chains"]:
        segment = chain["segments"][0]
        found = find(segment, pattern)
        if not found:
            continue
        inverted = found[0] in segment["inverted_cells"]
        for top_chain in description["chains"]:
            offset = 0
            for outer in top_chain["segments"]:
                if outer["group"] == group and outer["scan_in"] == chain["scan_in"]:
                    return top_chain, offset + found[0], inverted ^ inverted_before(top_chain, group)
                offset += outer["length"]
        sys.exit(f"no top chain passes {group}.{chain['scan_in']}")
    sys.exit(f"no partition register matches {pattern}")


# segment polarity up to the start of a group
def inverted_before(chain, group):
    inverted = False
    for segment in chain["segments"]:
        if segment["group"] == group:
            return inverted
        inverted ^= segment["inverted"]
    return inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_description")
    parser.add_argument("partition_description")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    description = json.load(open(args.top_description))
    partition = json.load(open(args.partition_description))
    module = partition["design"]
    embedded = description.get("partitions", {}).get(module)
    if embedded is None or embedded["md5"] != partition["netlist"]["md5"]:
        sys.exit(f"{args.top_description} was not made with the partition netlist of {args.partition_description}")

    # role, chain, position from scan_in, polarity
    cells = [("loaded",) + top_cell(description, r"u_config_shadow\.cfg_loaded\$"),
             ("bist",) + top_cell(description, r"u_mbist_controller\.bist_busy\$")]
    for branch, group in enumerate(PARTITIONS):
        cells.append((f"source{branch}",) + top_cell(description, rf"g_port\\?\[{branch}\\?\]\.u_port_register\.cfg_loaded\$"))
        cells.append((f"sink{branch}",) + partition_cell(description, partition, group, r"cfg_loaded_q\$"))

    # clock gates: a top gate enabled by a partition's register, and a partition gate by its own
    for branch in (0, 1):
        group = PARTITIONS[branch]
        cells.append((f"valid{branch}",) + partition_cell(description, partition, group, r"u_readout\.corr_valid\$"))
        cells.append((f"first{branch}",) + partition_cell(description, partition, group, r"u_readout\.corr_first\$"))
        cells.append((f"out{branch}",) + top_cell(description, rf"u_correlation_output{branch}\.out_first\$"))
    for branch in (2, 3):
        group = PARTITIONS[branch]
        lane = r"g_lane\\?\[0\\?\]\.u_lane\."
        cells.append((f"word{branch}",) + partition_cell(description, partition, group, lane + r"word_valid\$"))
        cells.append((f"mark{branch}",) + partition_cell(description, partition, group, lane + r"word_window_first\$"))
        cells.append((f"readout{branch}",) + partition_cell(description, partition, group, r"u_readout\.corr_first\$"))

    order = [event["group"] for event in sorted(description["capture"], key=lambda e: e["order"])]
    with open(args.output, "w") as handle:
        handle.write(f"shifts {description['longest_chain']}\n")
        handle.write("order " + " ".join(order) + "\n")
        for role, chain, position, inverted in cells:
            scan_in = int(chain["scan_in"][len("scan_in["):-1])
            scan_out = int(chain["scan_out"][len("scan_out["):-1])
            # polarity of the cell from scan_in, and from the cell to scan_out
            unload = inverted ^ chain["inverted"]
            handle.write(f"cell {role} {scan_in} {scan_out} {position} {chain['length']} {int(inverted)} "
                         f"{int(unload)}\n")
    for role, chain, position, inverted in cells:
        print(f"{role:8s} chain {chain['index']:2d} position {position:4d} of {chain['length']}"
              f"{' inverted' if inverted else ''}")


if __name__ == "__main__":
    main()
