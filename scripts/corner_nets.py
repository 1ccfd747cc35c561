"""The crowded gcell edges at the notch's inner corner of a global routing, and the nets that cross them.

    corner_nets.py nets CONGESTION OUTLINE > NETS
        the nets of the over-capacity gcell edges within the corner's square, one a line
    corner_nets.py report CONGESTION OUTLINE TRACE FLOPS > REPORT
        those edges, their use by the units at the nets' ends, and where those units' registers sit

CONGESTION is the router's congestion report: blocks of four lines, a gcell edge over its adjusted
capacity each. OUTLINE is the floorplan's outline report (notch_x_um, notch_y_um: the inner corner).
TRACE and FLOPS come from corner_nets.tcl. Any line that is not understood ends the script with an error.
"""

import collections
import re
import sys

HALF_SQUARE_UM = 100.0  # the corner's square reaches this far from the inner corner in x and y
NEAR_UM = 250.0         # registers counted as near the corner
TOP_PAIRS = 15

EDGE = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)\n")


def read_edges(path):
    text = open(path).read()
    edges = []
    position = 0
    while position < len(text):
        match = EDGE.match(text, position)
        if not match:
            line = text[position:].split("\n", 1)[0]
            sys.exit(f"{path}: line not understood: {line!r}")
        direction, sources, capacity, usage = match.group(1, 2, 3, 4)
        x0, y0, x1, y1 = (float(v) for v in match.group(6, 7, 8, 9))
        nets = []
        for source in sources.split():
            if not source.startswith("net:"):
                sys.exit(f"{path}: source not understood: {source!r}")
            nets.append(source[4:].replace("\\", ""))
        edges.append(dict(direction=direction, nets=nets, capacity=int(capacity), usage=int(usage),
                          over=int(usage) - int(capacity), x=(x0 + x1) / 2, y=(y0 + y1) / 2))
        position = match.end()
    if not edges:
        sys.exit(f"{path}: no gcell edge")
    return edges


def read_corner(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    for key in ("notch_x_um", "notch_y_um"):
        if key not in values:
            sys.exit(f"{path}: no {key}")
    return values["notch_x_um"], values["notch_y_um"]


def corner_edges(edges, corner):
    cx, cy = corner
    return [e for e in edges if abs(e["x"] - cx) <= HALF_SQUARE_UM and abs(e["y"] - cy) <= HALF_SQUARE_UM]


def unit(name):
    """The unit of a named cell: its first two hierarchy levels, without bit indices."""
    if name.startswith("port:"):
        return "port " + re.sub(r"\[\d+\]", "", name[5:])
    parts = re.sub(r"\\?\[\d+\\?\]", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0].split("$")[0]


def side(x, y, corner):
    cx, cy = corner
    if x >= cx:
        return "north-east"
    return "south-west" if y < cy else "north-west"


def nets_command(congestion, outline):
    near = corner_edges(read_edges(congestion), read_corner(outline))
    names = sorted({n for e in near for n in e["nets"]})
    if not names:
        sys.exit("no crowded gcell edge at the corner")
    print("\n".join(names))


def report_command(congestion, outline, trace_path, flops_path):
    corner = read_corner(outline)
    near = corner_edges(read_edges(congestion), corner)
    trace = {}
    for line in open(trace_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{trace_path}: line not understood: {line!r}")
        name, driver, repair, behind, ahead = fields
        trace[name] = dict(driver=driver, repair=repair == "1",
                           behind=sorted({unit(n) for n in behind.split()}),
                           ahead=sorted({unit(n) for n in ahead.split()}))
    crossings = collections.Counter(n for e in near for n in e["nets"])
    missing = set(crossings) - set(trace)
    if missing:
        sys.exit(f"{trace_path}: {len(missing)} nets not traced, such as {sorted(missing)[0]}")
    total = sum(crossings.values())

    cx, cy = corner
    print(f"Inner corner of the notch at ({cx:.1f}, {cy:.1f}) um; gcell edges within {HALF_SQUARE_UM:.0f} um of it")
    print("in x and y that carry more than their adjusted capacity:")
    for direction in ("Horizontal", "Vertical"):
        these = [e for e in near if e["direction"] == direction]
        print(f"  {direction.lower():10s} {len(these):5d} edges, {sum(e['over'] for e in these):5d} tracks used over it,"
              f" capacity {min(e['capacity'] for e in these)} to {max(e['capacity'] for e in these)}"
              if these else f"  {direction.lower():10s}     0 edges")
    print(f"  {len(crossings)} nets cross them, {total} net crossings in all")
    repair = sum(c for n, c in crossings.items() if trace[n]["repair"])
    print(f"  crossings by nets that a buffer or inverter drives: {repair} ({100 * repair / total:.1f}%)")
    print()

    pairs = collections.Counter()
    for name, count in crossings.items():
        key = (", ".join(trace[name]["behind"]) or "-", ", ".join(trace[name]["ahead"]) or "-")
        pairs[key] += count
    print("Crossings by the named cells behind and ahead of each net (through buffers and up to four")
    print("levels of logic), largest first:")
    print(f"  {'crossings':>9s} {'share':>6s} {'cumul.':>6s}  from -> to")
    running = 0
    for (behind, ahead), count in pairs.most_common(TOP_PAIRS):
        running += count
        print(f"  {count:9d} {100 * count / total:5.1f}% {100 * running / total:5.1f}%  {behind} -> {ahead}")
    print(f"  {len(pairs) - min(len(pairs), TOP_PAIRS)} more pairs, {total - running} crossings")
    print()

    flops = collections.defaultdict(collections.Counter)
    for line in open(flops_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"{flops_path}: line not understood: {line!r}")
        x, y = float(fields[1]), float(fields[2])
        counts = flops[unit(fields[0])]
        counts[side(x, y, corner)] += 1
        if abs(x - cx) <= NEAR_UM and abs(y - cy) <= NEAR_UM:
            counts["near"] += 1
    if not flops:
        sys.exit(f"{flops_path}: no register")
    print(f"Registers of the units with the most registers within {NEAR_UM:.0f} um of the corner, by side of the corner")
    print("(south-west: the west leg south of the notch's top edge; north-west; north-east: over the notch):")
    print(f"  {'unit':28s} {'near':>5s} {'south-west':>10s} {'north-west':>10s} {'north-east':>10s}")
    for name, counts in sorted(flops.items(), key=lambda item: -item[1]["near"])[:10]:
        print(f"  {name:28s} {counts['near']:5d} {counts['south-west']:10d} {counts['north-west']:10d}"
              f" {counts['north-east']:10d}")


def main(argv):
    if len(argv) == 4 and argv[1] == "nets":
        nets_command(argv[2], argv[3])
    elif len(argv) == 6 and argv[1] == "report":
        report_command(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
