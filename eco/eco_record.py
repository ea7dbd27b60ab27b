#!/usr/bin/env python3
"""Record of one ECO round from the snapshots and extracted figures before and after it.

Fails when the round touched more than the allowed share of the start database's placed
instances, changed the wire of any clock net or any spare cell, or left a net on a moved or
resized cell with its old wire.
"""

import argparse
import sys
from pathlib import Path

FILL_PREFIX = "sg13g2_fill_"
SPARE_PREFIX = "spare_g"
VIEWS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
ROWS = [
    ("setup WNS, ns", "setup_wns", "slow"),
    ("setup TNS, ns", "setup_tns", "slow"),
    ("setup endpoints failing", "setup_endpoints", "slow"),
    ("hold WNS, ns", "hold_wns", "slow"),
    ("hold WNS, ns", "hold_wns", "fast"),
    ("hold endpoints failing", "hold_endpoints", "fast"),
    ("slew misses", "slew_pins", "slow"),
    ("load misses", "load_pins", "slow"),
    ("fanout misses", "fanout_pins", "slow"),
]


def read_snapshot(path):
    cells, nets, wires = {}, {}, {}
    with open(path) as snapshot:
        for line in snapshot:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                name, master, x, y, orient = fields[1:6]
                cells[name] = (master, int(x), int(y), orient)
            elif fields[0] == "net":
                name, clock, crc, length, pins = fields[1:6]
                nets[name] = (clock == "1", crc, int(length), tuple(pins.split(" ")) if pins else ())
            elif fields[0] == "wire":
                wires[fields[1]] = fields[2]
    if not cells or not nets:
        sys.exit(f"eco_record: {path} holds no cells or no nets")
    return cells, nets, wires


def read_figures(folder):
    figures = {}
    for mode, corner in VIEWS:
        path = Path(folder) / f"{mode}_{corner}.figures"
        if not path.exists():
            sys.exit(f"eco_record: {path} is missing")
        for line in path.read_text().splitlines():
            key, value = line.split()
            figures[(mode, corner, key)] = float(value)
    return figures


def is_fill(master):
    return master.startswith(FILL_PREFIX)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--start-odb", required=True)
    parser.add_argument("--start", required=True, help="snapshot of the start database")
    parser.add_argument("--end", required=True, help="snapshot after the round")
    parser.add_argument("--before", help="folder of the extracted figures before the round")
    parser.add_argument("--after", help="folder of the extracted figures after the round")
    parser.add_argument("--rerouted", help="nets whose wires the round took out and routed again")
    parser.add_argument("--clock-edits", help="clock nets that the round's own edits changed")
    parser.add_argument("--clock-freed", help="held clock nets given to the router at violations (closure round only)")
    parser.add_argument("--drc", type=int, default=0, help="routing violations left")
    parser.add_argument("--antennas", type=int, default=0, help="antenna violations left")
    parser.add_argument("--limit", type=float, default=4.0, help="touched instances, percent")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", required=True, help="list of every touched instance and net")
    args = parser.parse_args()

    start_cells, start_nets, start_wires = read_snapshot(args.start)
    end_cells, end_nets, end_wires = read_snapshot(args.end)

    # Instances
    placed = sum(1 for master, *_ in start_cells.values() if not is_fill(master))
    added = sorted(name for name, cell in end_cells.items() if name not in start_cells and not is_fill(cell[0]))
    removed = sorted(name for name, cell in start_cells.items() if name not in end_cells and not is_fill(cell[0]))
    resized, moved = [], []
    for name, (master, x, y, orient) in start_cells.items():
        if is_fill(master) or name not in end_cells:
            continue
        end_master, end_x, end_y, end_orient = end_cells[name]
        if end_master != master:
            resized.append(name)
        if (end_x, end_y, end_orient) != (x, y, orient):
            moved.append(name)
    spares = sorted(name for name in start_cells if name.startswith(SPARE_PREFIX))
    spares_changed = sorted(set(spares) & (set(removed) | set(resized) | set(moved)))
    spares_added = [name for name in added if name.startswith(SPARE_PREFIX)]
    touched = len(added) + len(removed) + len(resized) + len(moved)
    touched_pct = 100.0 * touched / placed
    changed_cells = set(added) | set(resized) | set(moved)

    # Nets
    # A net must be routed again when its pins changed or one of its cells moved or was resized.
    rerouted, expected, collateral, stale = [], set(), [], []
    for name, (clock, crc, length, pins) in end_nets.items():
        if name not in start_nets:
            expected.add(name)
            continue
        start_pins = start_nets[name][3]
        if pins != start_pins or any(pin.split("/")[0] in changed_cells for pin in pins if "/" in pin):
            expected.add(name)
    for name, (clock, crc, length, pins) in end_nets.items():
        if name in start_nets and (crc, length) != start_nets[name][1:3]:
            rerouted.append(name)
            if name not in expected:
                collateral.append(name)
    new_nets = sorted(name for name in end_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in end_nets)
    destroyed = set(Path(args.rerouted).read_text().split()) if args.rerouted else set()
    for name in sorted(expected - destroyed):
        if name in start_nets and start_nets[name][2] and end_nets[name][1:3] == start_nets[name][1:3]:
            stale.append(name)
    unrouted = sorted(name for name, net in end_nets.items()
                      if net[2] == 0 and len(net[3]) > 1 and (name not in start_nets or start_nets[name][2]))

    # Clock nets, wire by wire
    clock_nets = sorted(name for name, net in start_nets.items() if net[0])
    clock_changed = [name for name in clock_nets
                     if name not in end_nets or end_nets[name][3] != start_nets[name][3]
                     or end_wires.get(name) != start_wires.get(name)]

    edited = set(Path(args.clock_edits).read_text().split()) if args.clock_edits else set()
    clock_edited = [name for name in clock_changed if name in edited]
    clock_changed = [name for name in clock_changed if name not in edited]
    freed = set(Path(args.clock_freed).read_text().split()) if args.clock_freed else set()
    clock_freed = [name for name in clock_changed if name in freed]
    clock_changed = [name for name in clock_changed if name not in freed]

    failures = []
    if touched_pct > args.limit:
        failures.append(f"the round touched {touched} instances, {touched_pct:.2f}% of {placed} (at most {args.limit:g}%)")
    if clock_changed:
        failures.append(f"{len(clock_changed)} clock nets changed, first {', '.join(clock_changed[:5])}")
    if stale:
        failures.append(f"{len(stale)} nets on moved or resized cells kept their old wires, first {', '.join(stale[:5])}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets have no wire, first {', '.join(unrouted[:5])}")
    if args.drc:
        failures.append(f"{args.drc} routing violations left")
    if spares_changed or spares_added:
        failures.append(f"{len(spares_changed) + len(spares_added)} spare cells changed, first {', '.join((spares_changed + spares_added)[:5])}")

    lines = [f"ECO round {args.label} at {args.period} ns from {args.start_odb}", ""]
    lines += ["Instances (fill aside)", ""]
    lines += [f"  {'placed at start':<28}{placed:>8}",
              f"  {'added':<28}{len(added):>8}",
              f"  {'removed':<28}{len(removed):>8}",
              f"  {'resized':<28}{len(resized):>8}",
              f"  {'moved':<28}{len(moved):>8}",
              f"  {'touched':<28}{touched:>8}   {touched_pct:.2f}% (at most {args.limit:g}%)",
              f"  {'spare cells':<28}{len(spares):>8}   {len(spares_changed) + len(spares_added)} changed", ""]
    lines += ["Nets", ""]
    lines += [f"  {'rerouted':<28}{len(rerouted):>8}",
              f"  {'  with changed pins or cells':<28}{len(rerouted) - len(collateral):>8}",
              f"  {'  others the router took up':<28}{len(collateral):>8}",
              f"  {'new':<28}{len(new_nets):>8}",
              f"  {'removed':<28}{len(gone_nets):>8}",
              f"  {'clock nets':<28}{len(clock_nets):>8}   {len(clock_changed)} changed"
              + (f", {len(clock_edited)} more by the round's clock edits" if clock_edited else "")
              + (f", {len(clock_freed)} more given to the router at violations" if clock_freed else ""),
              f"  {'routing violations':<28}{args.drc:>8}",
              f"  {'antenna violations':<28}{args.antennas:>8}", ""]
    if args.before and args.after:
        before = read_figures(args.before)
        after = read_figures(args.after)
        lines += ["Extracted timing (sign-off's extraction, one corner a session)", ""]
        lines += [f"  {'mode':<6}{'figure':<26}{'corner':<8}{'before':>10}{'after':>10}"]
        for mode in ("func", "shift"):
            for title, key, corner in ROWS:
                if mode == "shift" and key in ("slew_pins", "load_pins", "fanout_pins"):
                    continue
                old, new = before[(mode, corner, key)], after[(mode, corner, key)]
                if key.endswith("wns") or key.endswith("tns"):
                    lines.append(f"  {mode:<6}{title:<26}{corner:<8}{old:>10.3f}{new:>10.3f}")
                else:
                    lines.append(f"  {mode:<6}{title:<26}{corner:<8}{old:>10.0f}{new:>10.0f}")
        lines.append("")
    lines += ["Result", ""]
    lines += [f"  FAIL {failure}" for failure in failures] or ["  pass"]
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    print(report, end="")

    with open(args.changes, "w") as changes:
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                            ("rerouted", rerouted), ("collateral", collateral), ("clock_changed", clock_changed), ("clock_edited", clock_edited), ("clock_freed", clock_freed),
                            ("stale", stale)):
            for name in names:
                changes.write(f"{kind}\t{name}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
