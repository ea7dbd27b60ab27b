#!/usr/bin/env python3
"""Electromigration check of the supply grid and the clock nets against the technology LEF's
average current limits."""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 5.0
MERGE_UM = 10.0


class CheckError(Exception):
    pass


def read_limits(lef_path):
    layers = []
    limits = {}
    kinds = {}
    current = None
    with open(lef_path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                current = words[1]
                layers.append(current)
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
            elif current and words[0] == "TYPE":
                kinds[current] = words[1].rstrip(";")
            elif current and words[0] == "DCCURRENTDENSITY":
                # Only the single-value form is read, since a width table would need a rule of its own.
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{lef_path} line {number}: DCCURRENTDENSITY of {current} is not a single value")
                try:
                    limits[current] = float(words[2])
                except ValueError:
                    raise CheckError(f"{lef_path} line {number}: DCCURRENTDENSITY of {current} is not a number")

    routing = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
    if not routing:
        raise CheckError(f"{lef_path} has no routing layer")

    # Cut layers between routing layers. The contact layer below Metal1 carries no wire current.
    first, last = layers.index(routing[0]), layers.index(routing[-1])
    cuts = [layer for layer in layers[first:last] if kinds.get(layer) == "CUT"]
    missing = [layer for layer in routing + cuts if layer not in limits]
    if missing:
        raise CheckError(f"{lef_path} gives no DCCURRENTDENSITY AVERAGE for {', '.join(missing)}")
    return {layer: limits[layer] for layer in routing}, {layer: limits[layer] for layer in cuts}, routing


def bucket_range(low, high, dbu):
    size = BUCKET_UM * dbu
    return range(int(math.floor(low / size)), int(math.floor(high / size)) + 1)


class Database:
    def __init__(self, path):
        self.dbu = None
        self.shapes = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
        self.vias = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
        self.supply_nets = set()
        self.clock_nets = {}
        self.clock_wires = defaultdict(list)
        self.clock_vias = defaultdict(list)
        self.clock_unrouted = []
        self.clock_unknown_pins = []
        self.clock_sets = None
        self.read(path)

    def read(self, path):
        ended = False
        with open(path) as shapes:
            for number, line in enumerate(shapes, 1):
                words = line.split()
                if ended or not words:
                    raise CheckError(f"{path} line {number}: unexpected line")
                try:
                    self.read_record(words)
                except (ValueError, IndexError):
                    raise CheckError(f"{path} line {number}: unparsed record {line.strip()!r}")
                ended = words[0] == "END"
        if not ended:
            raise CheckError(f"{path} ends before its END line")
        if self.dbu is None:
            raise CheckError(f"{path} has no DBU line")

    def read_record(self, words):
        kind = words[0]
        if kind == "DBU":
            self.dbu = int(words[1])
        elif kind == "S":
            net, layer = words[1], words[2]
            box = tuple(int(value) for value in words[3:7])
            self.supply_nets.add(net)
            index = self.shapes[net][layer]
            for i in bucket_range(box[0], box[2], self.dbu):
                for j in bucket_range(box[1], box[3], self.dbu):
                    index[(i, j)].append(box)
        elif kind == "V":
            net, cut_layer, bottom, top = words[1:5]
            x, y, count = int(words[5]), int(words[6]), int(words[7])
            cuts = [tuple(int(value) for value in words[8 + 4 * k:12 + 4 * k]) for k in range(count)]
            if len(words) != 8 + 4 * count:
                raise ValueError
            self.supply_nets.add(net)
            via = {"cut_layer": cut_layer, "x": x, "y": y, "cuts": cuts, "rows": []}
            index = self.vias[net][(bottom, top)]
            low_x = min(cut[0] for cut in cuts)
            low_y = min(cut[1] for cut in cuts)
            high_x = max(cut[2] for cut in cuts)
            high_y = max(cut[3] for cut in cuts)
            via["box"] = (low_x, low_y, high_x, high_y)
            for i in bucket_range(low_x, high_x, self.dbu):
                for j in bucket_range(low_y, high_y, self.dbu):
                    index[(i, j)].append(via)
        elif kind == "K":
            self.clock_nets[words[1]] = {"sinks": int(words[2]), "pin_cap": float(words[3]),
                                         "driver": words[4].replace("_(", " (") if len(words) > 4 else "none"}
        elif kind == "KW":
            self.clock_wires[words[1]].append((words[2], int(words[3]), int(words[4]), int(words[5])))
        elif kind == "KV":
            self.clock_vias[words[1]].append((words[2], int(words[3]), int(words[4]), int(words[5])))
        elif kind == "KC":
            self.clock_sets = {"typed": int(words[1]), "traced": int(words[2]), "checked": int(words[3]),
                               "clocks": words[4].split(",") if len(words) > 4 else []}
        elif kind == "KN":
            self.clock_unrouted.append(words[1])
        elif kind == "KM":
            self.clock_unknown_pins.append(f"{words[2]}/{words[4]} ({words[3]}) of {words[1]}")
        elif kind == "END":
            pass
        else:
            raise ValueError

    def bucket(self, x, y):
        size = BUCKET_UM * self.dbu
        return (int(math.floor(x / size)), int(math.floor(y / size)))


def clip(box, p0, p1):
    low, high = 0.0, 1.0
    for axis in (0, 1):
        start = p0[axis]
        delta = p1[axis] - start
        lower, upper = box[axis], box[axis + 2]
        if delta == 0:
            if start < lower or start > upper:
                return None
            continue
        t0 = (lower - start) / delta
        t1 = (upper - start) / delta
        if t0 > t1:
            t0, t1 = t1, t0
        low, high = max(low, t0), min(high, t1)
        if low > high:
            return None
    return low, high


def segment_width(db, net, layer, p0, p1):
    """Narrowest cross-section along a segment, in database units, or None where part of it lies
    in no shape. At each point the widest shape that holds it counts, measured across the
    segment's main direction."""
    index = db.shapes[net].get(layer)
    if not index:
        return None
    across = 1 if abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1]) else 0
    seen = set()
    spans = []
    for i in bucket_range(min(p0[0], p1[0]), max(p0[0], p1[0]), db.dbu):
        for j in bucket_range(min(p0[1], p1[1]), max(p0[1], p1[1]), db.dbu):
            for box in index.get((i, j), ()):
                if box in seen:
                    continue
                seen.add(box)
                interval = clip(box, p0, p1)
                if interval:
                    spans.append((interval[0], interval[1], box[across + 2] - box[across]))
    if not spans:
        return None

    # One shape over the whole segment
    whole = [span[2] for span in spans if span[0] <= 0.0 and span[1] >= 1.0]
    if whole:
        return max(whole)
    # Pieces between the shapes' edges
    points = sorted({0.0, 1.0} | {span[0] for span in spans} | {span[1] for span in spans})
    narrowest = None
    for a, b in zip(points, points[1:]):
        if b - a < 1e-12:
            continue
        middle = (a + b) / 2
        widths = [span[2] for span in spans if span[0] <= middle <= span[1]]
        if not widths:
            return None
        widest = max(widths)
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def box_distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def find_via(db, net, pair, p0, p1):
    """The via of a via row: the one at either end, else the nearest within MERGE_UM, since the
    IR model merges nodes closer than its node pitch and may move a via's ends off its cuts."""
    index = db.vias[net].get(pair)
    if not index:
        return None, None
    reach = MERGE_UM * db.dbu
    nearest = None
    for point in (p0, p1):
        low_i, low_j = db.bucket(point[0] - reach, point[1] - reach)
        high_i, high_j = db.bucket(point[0] + reach, point[1] + reach)
        for i in range(low_i, high_i + 1):
            for j in range(low_j, high_j + 1):
                for via in index.get((i, j), ()):
                    if (via["x"], via["y"]) == point:
                        return via, 0.0
                    distance = box_distance(via["box"], point)
                    if distance <= reach and (nearest is None or distance < nearest[0]):
                        nearest = (distance, via)
    if nearest is None:
        return None, None
    return nearest[1], nearest[0] / db.dbu


def read_currents(path, net, db, routing):
    levels = {layer: level for level, layer in enumerate(routing)}
    wires = []
    vias = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path} line 1: header is {header}, expected {CSV_HEADER}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7 or row[0] not in levels or row[3] not in levels:
                    raise ValueError
                p0 = (round(float(row[1]) * db.dbu), round(float(row[2]) * db.dbu))
                p1 = (round(float(row[4]) * db.dbu), round(float(row[5]) * db.dbu))
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number}: unparsed line {','.join(row)!r}")
            place = (number, p0, p1, abs(current))
            if row[0] == row[3]:
                wires.append((row[0],) + place)
            else:
                pair = tuple(sorted((row[0], row[3]), key=levels.get))
                if levels[pair[1]] - levels[pair[0]] != 1:
                    raise CheckError(f"{path} line {number}: a via from {pair[0]} to {pair[1]} skips a layer")
                vias.append((pair,) + place)
    if not wires and not vias:
        raise CheckError(f"{path} has no segment")
    return wires, vias


def check_grid(db, currents, wire_limits, cut_limits, routing):
    worst = {}
    misses = []
    counts = defaultdict(int)
    unmatched = []
    moved = []
    idle = 0
    split = set()

    def record(layer, use, entry):
        counts[layer] += 1
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use,) + entry
        if use > 1.0:
            misses.append((layer, use) + entry)

    for net, path in currents:
        if net not in db.supply_nets:
            raise CheckError(f"{path}: the database has no supply net {net}")
        wires, vias = read_currents(path, net, db, routing)

        for layer, number, p0, p1, current in wires:
            width = segment_width(db, net, layer, p0, p1)
            if width is None:
                unmatched.append(f"{os.path.basename(path)} line {number}: {layer} segment "
                                f"({p0[0] / db.dbu:.3f}, {p0[1] / db.dbu:.3f}) to "
                                f"({p1[0] / db.dbu:.3f}, {p1[1] / db.dbu:.3f}) lies in no {net} shape")
                continue
            limit = wire_limits[layer] * 1e-3 * width / db.dbu
            x = (p0[0] + p1[0]) / 2 / db.dbu
            y = (p0[1] + p1[1]) / 2 / db.dbu
            record(layer, current / limit, (current, f"{width / db.dbu:.3f} um", limit, x, y, net))

        # A via that the IR model kept as one resistor shares its current evenly among its cuts.
        # A via that it joined at several nodes is held row by row as if each row were one cut.
        matched = []
        for pair, number, p0, p1, current in vias:
            via, distance = find_via(db, net, pair, p0, p1)
            if via is None:
                unmatched.append(f"{os.path.basename(path)} line {number}: {pair[0]}-{pair[1]} via at "
                                f"({p0[0] / db.dbu:.3f}, {p0[1] / db.dbu:.3f}) matches no {net} via")
                continue
            via["rows"].append(current)
            matched.append((via, current))
            if distance > 0:
                moved.append(distance)
        for via, current in matched:
            cuts = len(via["cuts"]) if len(via["rows"]) == 1 else 1
            if len(via["rows"]) > 1:
                split.add(id(via))
            layer = via["cut_layer"]
            limit = cut_limits[layer] * 1e-3 * cuts
            record(layer, current / limit, (current, f"{cuts} cuts", limit,
                                            via["x"] / db.dbu, via["y"] / db.dbu, net))
        seen = set()
        for index in db.vias[net].values():
            for vias_here in index.values():
                for via in vias_here:
                    if id(via) not in seen and not via["rows"]:
                        idle += 1
                    seen.add(id(via))
                    via["rows"] = []
    return worst, misses, counts, unmatched, (moved, idle, len(split))


def read_spef(path):
    caps = {}
    names = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(words) != 3 or words[2].upper() not in units:
                    raise CheckError(f"{path} line {number}: unparsed capacitance unit {line.strip()!r}")
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise CheckError(f"{path} line {number}: unparsed net line {line.strip()!r}")
                try:
                    caps[names.get(words[1], words[1].replace("\\", ""))] = float(words[2])
                except ValueError:
                    raise CheckError(f"{path} line {number}: unparsed net line {line.strip()!r}")
    if scale is None:
        raise CheckError(f"{path} has no *C_UNIT line")
    if not caps:
        raise CheckError(f"{path} has no *D_NET")
    return {name: cap * scale for name, cap in caps.items()}


def check_clocks(db, spefs, period, volts, wire_limits, cut_limits):
    """Average current 2 C V f of every clock net, with C the whole net, against its narrowest
    wire on each layer and its via with the fewest cuts on each cut layer."""
    if db.clock_sets is None or not db.clock_nets:
        raise CheckError("the shape dump has no clock net")
    if db.clock_unknown_pins:
        raise CheckError(f"{len(db.clock_unknown_pins)} clock pins have no Liberty pin, first {db.clock_unknown_pins[0]}")
    if db.clock_unrouted:
        raise CheckError(f"{len(db.clock_unrouted)} clock nets have no wire, first {db.clock_unrouted[0]}")
    wire_caps = [read_spef(path) for path in spefs]
    frequency = 1e9 / period
    worst = {}
    misses = []
    nets = []
    counts = defaultdict(int)
    for net, entry in db.clock_nets.items():
        caps = []
        for path, table in zip(spefs, wire_caps):
            name = net.replace("\\", "")
            if name not in table:
                raise CheckError(f"{path} has no *D_NET for clock net {net}")
            caps.append(table[name])
        total = max(caps) + entry["pin_cap"]
        current = 2 * total * 1e-12 * volts * frequency
        nets.append((total, net, entry["sinks"], entry["driver"], current))
        if not db.clock_wires[net]:
            raise CheckError(f"clock net {net} has no wire segment")
        places = [(layer, width / db.dbu, f"{width / db.dbu:.3f} um", wire_limits[layer] * 1e-3 * width / db.dbu, x, y)
                  for layer, width, x, y in db.clock_wires[net]]
        places += [(layer, cuts, f"{cuts} cuts", cut_limits[layer] * 1e-3 * cuts, x, y)
                   for layer, cuts, x, y in db.clock_vias[net]]
        for layer, _, size, limit, x, y in places:
            counts[layer] += 1
            use = current / limit
            item = (use, current, size, limit, x / db.dbu, y / db.dbu, net, total)
            if layer not in worst or use > worst[layer][0]:
                worst[layer] = item
            if use > 1.0:
                misses.append((layer,) + item)
    nets.sort(reverse=True)
    return worst, misses, nets, counts


def layer_table(lines, order, worst, counts, items, title):
    lines.append(title)
    lines.append(f"  {'layer':<10} {items:>8} {'worst':>8} {'current':>11} {'size':>10} {'limit':>10}  place (um), net")
    for layer in order:
        if layer not in worst:
            lines.append(f"  {layer:<10} {counts.get(layer, 0):>8}     none")
            continue
        use, current, size, limit, x, y, net = worst[layer][:7]
        count = counts.get(layer, 0)
        lines.append(f"  {layer:<10} {count:>8} {100 * use:7.2f}% {current * 1e3:8.4f} mA {size:>10} {limit * 1e3:7.3f} mA"
                     f"  ({x:.3f}, {y:.3f}) {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", required=True, help="output of scripts/em_shapes.tcl")
    parser.add_argument("--current", action="append", required=True, metavar="NET.current.csv",
                        help="segment currents of the IR run, one file a supply net")
    parser.add_argument("--spef", action="append", required=True, help="extracted parasitics, one file a corner")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--volts", type=float, required=True, help="supply of the fast corner")
    parser.add_argument("--label", default="", help="revision named in the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Electromigration check {args.label}".rstrip(), ""]
    try:
        wire_limits, cut_limits, routing = read_limits(args.lef)
        cut_order = list(cut_limits)
        layers = routing + cut_order
        lines.append("Limits, DCCURRENTDENSITY AVERAGE of the technology LEF")
        for layer in routing:
            lines.append(f"  {layer:<10} {wire_limits[layer]:6.2f} mA/um")
        for layer in cut_order:
            lines.append(f"  {layer:<10} {cut_limits[layer]:6.2f} mA/cut")
        lines.append("")

        db = Database(args.shapes)
        currents = []
        for path in args.current:
            name = os.path.basename(path)
            if not name.endswith(".current.csv"):
                raise CheckError(f"{path} is not named NET.current.csv")
            currents.append((name[:-len(".current.csv")], path))
        missing = db.supply_nets - {net for net, _ in currents}
        if missing:
            raise CheckError(f"no current file for supply net {', '.join(sorted(missing))}")

        grid_worst, grid_misses, counts, unmatched, (moved, idle, split) = check_grid(db, currents, wire_limits, cut_limits, routing)
        if unmatched:
            lines.extend(unmatched[:20])
            raise CheckError(f"{len(unmatched)} supply segments or vias match no shape of the database")
        layer_table(lines, layers, grid_worst, counts, "segments",
                    f"Supply grid, {' and '.join(net for net, _ in currents)}, worst use of the limit")
        lines.append(f"  {len(moved)} via rows lie off their via's cuts (merged nodes), the farthest "
                     f"{max(moved, default=0):.3f} um, {split} vias are split into several rows, "
                     f"{idle} vias of the database carry no row")
        lines.append("")

        clock_worst, clock_misses, nets, clock_counts = check_clocks(db, args.spef, args.period, args.volts, wire_limits, cut_limits)
        sets = db.clock_sets
        lines.append(f"Clock nets of {' and '.join(sets['clocks'])}, {len(nets)} checked: {sets['typed']} of sigType CLOCK, "
                     f"{sets['traced']} in the SDC's clock network")
        lines.append(f"  2 C V f at {args.period} ns and {args.volts} V, C the larger of {len(args.spef)} extractions "
                     f"plus Liberty pin capacitance")
        layer_table(lines, layers, {layer: item[:7] for layer, item in clock_worst.items()}, clock_counts, "nets",
                    "  narrowest wire and fewest-cut via of each net, worst use of the limit")
        lines.append("  largest nets")
        for total, net, sinks, driver, current in nets[:5]:
            lines.append(f"    {net:<28} {total * 1e3:8.2f} fF {sinks:5d} pins {current * 1e3:7.4f} mA  driver {driver}")
        lines.append("")
    except (CheckError, OSError) as error:
        lines.append(f"EM FAIL {error}")
        write_report(args.report, lines)
        return 1

    for layer, use, current, size, limit, x, y, net in sorted(grid_misses, key=lambda miss: -miss[1]):
        lines.append(f"MISS grid {layer} {100 * use:.1f}% {current * 1e3:.4f} mA over {size} at ({x:.3f}, {y:.3f}) {net}")
    for layer, use, current, size, limit, x, y, net, total in sorted(clock_misses, key=lambda miss: -miss[1]):
        lines.append(f"MISS clock {layer} {100 * use:.1f}% {current * 1e3:.4f} mA over {size} at ({x:.3f}, {y:.3f}) {net}, "
                     f"{total * 1e3:.2f} fF, by the whole-net bound")

    grid_top = max(grid_worst.items(), key=lambda item: (item[1][0], -layers.index(item[0])))
    clock_top = max(clock_worst.items(), key=lambda item: (item[1][0], -layers.index(item[0])))
    summary = (f"grid worst {100 * grid_top[1][0]:.2f}% ({grid_top[0]}), "
               f"clock worst {100 * clock_top[1][0]:.2f}% ({clock_top[0]})")
    if grid_misses or clock_misses:
        lines.append(f"EM FAIL {len(grid_misses)} supply and {len(clock_misses)} clock items over the limit, {summary}")
        status = 1
    else:
        lines.append(f"EM PASS {summary}")
        status = 0
    write_report(args.report, lines)
    return status


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
