"""Figures that the run records quote from a sign-off run's output folder.

    python3 scripts/signoff_figures.py build/signoff/mouflon_trk

It reads the power of each instance on the workload (power/instances.tsv) and the clock arrival at
each register clock pin at ss in the functional mode (timing/func/ss_100C_1v60/sta.tsv), and prints
the cells' power with the share of the clock cells (tree buffers, named clkbuf_* or clock_*, and
the clock gates), and per clock the mean arrival at its sinks (the insertion delay) and the spread
between the earliest and the latest (the skew). The SRAMs' power is not in the instance file. A
missing file or a file without the expected lines stops it with an error.
"""

import csv
import os
import sys
from collections import defaultdict


def power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    total = 0.0
    clock = 0.0
    rows = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            total += watts
            rows += 1
            name = row["instance"]
            if name.startswith(("clkbuf_", "clock_")) or "__sdlclkp" in row["cell"]:
                clock += watts
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return total * 1e3, clock * 1e3


def arrivals(folder):
    path = os.path.join(folder, "timing", "func", "ss_100C_1v60", "sta.tsv")
    sinks = defaultdict(list)
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks[fields[1]].append(float(fields[3]))
    if not sinks:
        raise SystemExit(f"{path}: no sink lines")
    return sinks


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    total, clock = power(folder)
    print(f"cells' power on the workload at tt {total:.2f} mW, of it clock cells and gates {clock:.2f} mW")
    for name, values in sorted(arrivals(folder).items()):
        mean = sum(values) / len(values)
        print(f"{name}: {len(values)} sinks at ss, insertion {mean:.3f} ns (mean), "
              f"{min(values):.3f} to {max(values):.3f} ns, skew {max(values) - min(values):.3f} ns")


if __name__ == "__main__":
    main()
