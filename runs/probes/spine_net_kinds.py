"""Sorts the nets that cross the top's spine at y = 200 um by what they join.
Step 1: python3 runs/probes/spine_net_kinds.py nets GUIDES > spine_nets.txt
        (the nets with a vertical guide on M3, M5 or M7 across y = 200 um in the spine)
Step 2: run runs/probes/top_net_ends.tcl with LIST=spine_nets.txt, then
        python3 runs/probes/spine_net_kinds.py kinds ENDS
        (counts by kind: configuration chain, ring, scan ports, upper-slice outputs and inputs,
        lower slices, and the top's own logic)"""
import collections
import re
import sys

SPINE = (160080, 172010)


def spine_nets(path):
    nets = set()
    net = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                x0, y0, x1, y1 = map(int, fields[:4])
                if fields[4] in ("M3", "M5", "M7") and y0 < 200000 < y1 and y1 - y0 > 600 \
                        and x1 > SPINE[0] and x0 < SPINE[1]:
                    nets.add(net)
    if not nets:
        sys.exit("no spine guides in " + path)
    return sorted(nets)


def kind(name, ends):
    if name.startswith("chain_"):
        return "configuration chain"
    if name.startswith("ring_rep") or "PORT:ring" in ends or "ring_rep" in ends:
        return "ring"
    if "PORT:scan" in ends:
        return "scan port"
    driver, loads = ends.split("|", 1)
    if re.search(r"u_slice[12]/", driver):
        return "upper slice output"
    if re.search(r"u_slice[12]/", loads):
        return "upper slice input"
    if re.search(r"u_slice[03]/", ends):
        return "lower slice"
    return "top's own logic"


if len(sys.argv) != 3 or sys.argv[1] not in ("nets", "kinds"):
    sys.exit(__doc__)
if sys.argv[1] == "nets":
    print("\n".join(spine_nets(sys.argv[2])))
else:
    counts = collections.Counter()
    lines = 0
    with open(sys.argv[2]) as ends:
        for line in ends:
            parts = line.split(" | ", 1)
            if len(parts) != 2:
                continue
            counts[kind(parts[0].strip(), parts[1])] += 1
            lines += 1
    if not lines:
        sys.exit("no net ends in " + sys.argv[2])
    for name, count in counts.most_common():
        print("%4d  %s" % (count, name))
    print("%4d  in all" % lines)
