"""Counts the vertical guides across the top's spine at a few heights, and the M7 guides over the
lower slices at y = 200 um, in a guide file written by write_guides.
Usage: python3 runs/probes/spine_guides.py GUIDES"""
import collections
import sys

SPINE = (160080, 172010)
LOWER_SLICES = [(12340, 160080), (172010, 319750)]

segments = []
with open(sys.argv[1]) as guides:
    net = None
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = map(int, fields[:4])
            segments.append((x0, y0, x1, y1, fields[4], net))
if not segments:
    sys.exit("no guides read from " + sys.argv[1])

for height in (120000, 160000, 200000, 240000, 280000):
    layers = collections.Counter()
    nets = set()
    for x0, y0, x1, y1, layer, net in segments:
        if layer in ("M3", "M5", "M7") and y0 < height < y1 and y1 - y0 > 600 \
                and x1 > SPINE[0] and x0 < SPINE[1]:
            layers[layer] += 1
            nets.add(net)
    print("spine at y %d um: %s, %d nets" % (height // 1000, dict(sorted(layers.items())), len(nets)))

over = set()
for x0, y0, x1, y1, layer, net in segments:
    for left, right in LOWER_SLICES:
        if layer == "M7" and x0 > left + 1000 and x1 < right - 1000 and y0 < 200000 < y1:
            over.add(net)
print("nets on M7 over the lower slices at y 200 um: %d" % len(over))
