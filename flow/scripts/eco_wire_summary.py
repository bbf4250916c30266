#!/usr/bin/env python3
# ============================================================================
# eco_wire_summary.py : estimate against extraction by net size
# ============================================================================

import math
import statistics
import sys

rows = []
with open(sys.argv[1]) as handle:
    scales = handle.readline().split()[3:]
    for line in handle:
        fields = line.split()
        delays = [float(value) for value in fields[2:]]
        if len(delays) != len(scales) + 1:
            sys.exit(f"eco_wire_summary: bad line: {line.strip()}")
        rows.append((int(fields[1]), delays))
if not rows:
    sys.exit("eco_wire_summary: no stages")

groups = [("all", 1, 10**6), ("1 sink", 1, 1), ("2 to 4", 2, 4), ("5 to 16", 5, 16),
          ("17 to 40", 17, 40), ("over 40", 41, 10**6)]
print(f"{'sinks':10} {'scale':>6} {'stages':>7} {'sum ratio':>10} {'median':>8}")
for name, low, high in groups:
    for column, scale in enumerate(scales, start=1):
        pairs = [(delays[0], delays[column]) for sinks, delays in rows
                 if low <= sinks <= high and delays[0] > 0 and not math.isnan(delays[column])]
        if not pairs:
            continue
        total = sum(estimate for _, estimate in pairs) / sum(extracted for extracted, _ in pairs)
        median = statistics.median(estimate / extracted for extracted, estimate in pairs)
        print(f"{name:10} {scale:>6} {len(pairs):7d} {total:10.3f} {median:8.3f}")
