# Spare-cell groups of both revisions, against the plan and against each other
import os
import re
import sys

import numpy as np
import odb

REACH = 150.0
SITE_FREE = re.compile(r"^sg13g2_(fill|decap|tap|filler)", re.I)
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
# Cells a scan hop and the scan enable may pass: buffers and delay cells (hold repair).
HOP_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|clkbuf)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
FLOP_SPECIAL = {"CLK", "SCE", "SCD"}

lines = []
failures = []


def out(text="", echo=False):
    lines.append(text)
    if echo:
        print(text, flush=True)


def fail(label, message):
    text = f"FAIL {label}: {message}"
    failures.append(text)
    out(text, echo=True)


def finish(passed=""):
    """Write the report, whose last line is the verdict, and print the verdict last."""
    if failures:
        verdict = f"SPARES FAIL {len(failures)} failed items, first: {failures[0][5:]}"
    else:
        verdict = f"SPARES PASS {passed}"
    lines.append(verdict)
    path = os.environ.get("SPARE_REPORT")
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"report: {path}")
    print(verdict, flush=True)
    sys.exit(1 if failures else 0)


# Inputs
# Without the mix or the plan nothing can be checked; a missing database fails and the other is
# still checked.
paths = {}
for name in ("SPARE_TCL", "SPARE_PLAN", "SPARE_ODB", "SPARE_ECO_ODB"):
    paths[name] = os.environ.get(name, "")
    if not paths[name] or not os.path.isfile(paths[name]) or not os.access(paths[name], os.R_OK):
        fail("input", f"{name} is not set or not readable ('{paths[name]}')")
        paths[name] = None
if paths["SPARE_TCL"] is None or paths["SPARE_PLAN"] is None:
    finish()

# Group mix from flow/spares.tcl: $spare_rows and $spare_tie_fanout
with open(paths["SPARE_TCL"]) as channel:
    tcl = channel.read()
found = re.search(r"^set spare_rows \{\n(.*?)\n\}", tcl, re.S | re.M)
fanout_found = re.search(r"^set spare_tie_fanout (\d+)", tcl, re.M)
if not found or not fanout_found:
    fail("input", f"{paths['SPARE_TCL']}: no $spare_rows or $spare_tie_fanout")
    finish()
SPARE_ROWS = [row.split() for row in re.findall(r"\{([^{}]*)\}", found.group(1))]
TIE_FANOUT = int(fanout_found.group(1))


def short_name(master):
    return re.sub(r"^sg13g2_", "", master)


# Expected cells of a group in row order: (suffix, master, row)
EXPECTED = []
counts = {}
for level, row in enumerate(SPARE_ROWS):
    for master in row:
        short = short_name(master)
        counts[short] = counts.get(short, 0) + 1
        EXPECTED.append((f"{short}_{counts[short] - 1}", master, level))
KINDS = list(dict.fromkeys(master for row in SPARE_ROWS for master in row))

# Plan: "number x y" per group
plan = {}
with open(paths["SPARE_PLAN"]) as channel:
    for line in channel:
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = re.match(r"^(\d+) ([0-9.]+) ([0-9.]+)$", line.strip())
        if not fields:
            fail("input", f"{paths['SPARE_PLAN']}: cannot read '{line.strip()}'")
            finish()
        plan[int(fields.group(1))] = (float(fields.group(2)), float(fields.group(3)))

NAME = re.compile(r"^spare_g(\d+)_(.+)$")


def driver_of(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found[0] if len(found) == 1 else None


def output_iterm(inst):
    found = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return found[0] if len(found) == 1 else None


def input_iterm(inst):
    found = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return found[0] if len(found) == 1 else None


def is_physical(master):
    if master.isBlock() or not master.isCore() or master.getType() in PHYSICAL_TYPES or SITE_FREE.match(master.getName()):
        return True
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def trace_up(iterm, port, allowed, gate=None):
    """Driver chain of an input pin up to a port. Returns (cells, error)."""
    net = iterm.getNet()
    cells = []
    for _ in range(64):
        if net is None:
            return cells, "floating"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            if port.match(ports[0]):
                return cells, None
            return cells, f"comes from port {ports[0]}"
        driver = driver_of(net)
        if driver is None:
            return cells, f"net {net.getName()} has no single driver"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if gate is not None and gate.match(master):
            return cells, f"lies below clock gate {inst.getName()} ({master})"
        if not allowed.match(master):
            return cells, f"passes {inst.getName()} ({master})"
        cells.append((inst.getName(), master))
        source = input_iterm(inst)
        if source is None:
            return cells, f"{inst.getName()} ({master}) has no single input"
        net = source.getNet()
    return cells, "more than 64 cells deep"


def scan_source(iterm):
    """Driver of a scan input through buffers and delay cells: a scan flop's Q or a scan_in port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None, "floating"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            if re.match(r"^scan_in\[\d+\]$", ports[0]):
                return f"port {ports[0]}", None
            return None, f"comes from port {ports[0]}"
        driver = driver_of(net)
        if driver is None:
            return None, f"net {net.getName()} has no single driver"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and driver.getMTerm().getName() == "Q":
            return f"{inst.getName()} Q", None
        if not HOP_CELL.match(master):
            return None, f"comes from {inst.getName()} ({master})"
        net = input_iterm(inst).getNet() if input_iterm(inst) else None
    return None, "more than 64 cells deep"


def scan_hop(q):
    """Loads reached from a flop's Q through buffers and delay cells. Returns (paths, bad, notes)."""
    paths, bad, notes = [], [], []
    stack = [(q.getNet(), [])]
    seen = set()
    while stack:
        net, cells = stack.pop()
        if net is None:
            bad.append(("drives nothing", cells))
            continue
        if net.getId() in seen:
            bad.append((f"loops back to net {net.getName()}", cells))
            continue
        seen.add(net.getId())
        terminals = 0
        for bterm in net.getBTerms():
            terminals += 1
            if bterm.getIoType() == "OUTPUT" and re.match(r"^scan_out\[\d+\]$", bterm.getName()):
                paths.append(cells + [f"port {bterm.getName()}"])
            else:
                bad.append((f"port {bterm.getName()}", cells))
        for load in net.getITerms():
            if load.isOutputSignal() or not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster().getName()
            pin = load.getMTerm().getName()
            terminals += 1
            if SCAN_FLOP.match(master) and pin == "SCD":
                paths.append(cells + [f"{inst.getName()} SCD"])
            elif HOP_CELL.match(master) and not NAME.match(inst.getName()):
                stack.append((output_iterm(inst).getNet() if output_iterm(inst) else None,
                              cells + [f"{inst.getName()} ({master})"]))
            elif inst.getMaster().getType() == "CORE_ANTENNACELL" and not NAME.match(inst.getName()):
                notes.append(f"antenna diode {inst.getName()} on net {net.getName()}")
                terminals -= 1
            else:
                bad.append((f"{inst.getName()} {pin} ({master})", cells))
        if terminals == 0:
            bad.append((f"net {net.getName()} has no load", cells))
    return paths, bad, notes


def read_revision(label, path):
    """Everything the checks need from one database, as plain data."""
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(label, f"{path} cannot be read: {error}")
        return None
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(label, f"{path} holds no design")
        return None
    dbu = block.getDbUnitsPerMicron()
    rows = [(row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getOrient(),
             row.getSite().getHeight()) for row in block.getRows()]
    widths = {}
    for kind in KINDS:
        master = database.findMaster(kind)
        if master is None:
            fail(label, f"master {kind} is not in the database's libraries")
            return None
        widths[kind] = master.getWidth()
    data = {"label": label, "path": path, "dbu": dbu, "rows": rows, "widths": widths, "spares": {}, "flops": {}}
    cell_centres, cell_names, cell_area = [], [], 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        box = inst.getBBox()
        if name.startswith("spare_g"):
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pins[mterm.getName()] = {
                    "io": mterm.getIoType(),
                    "net": net.getName() if net else None,
                }
            data["spares"][name] = {
                "master": master.getName(),
                "x": inst.getLocation()[0], "y": inst.getLocation()[1],
                "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "dont_touch": inst.isDoNotTouch(),
                "pins": pins,
            }
            spare_area += master.getWidth() * master.getHeight() / dbu / dbu
            continue
        if is_physical(master):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
        cell_centres.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        cell_names.append(name)
    data["cells"] = np.array(cell_centres, float).reshape(-1, 2)
    data["cell_names"] = cell_names
    data["cell_area"] = cell_area
    data["spare_area"] = spare_area

    # Nets of the spares: drivers and loads of every net a spare pin is on
    nets = {}
    for name, spare in data["spares"].items():
        for pin, info in spare["pins"].items():
            if info["net"] is None or info["net"] in nets:
                continue
            net = block.findNet(info["net"])
            terms = []
            for iterm in net.getITerms():
                terms.append((iterm.getInst().getName(), iterm.getMTerm().getName(),
                              "out" if iterm.isOutputSignal() else "in" if iterm.isInputSignal() else "other"))
            nets[info["net"]] = {
                "terms": terms,
                "ports": [bterm.getName() for bterm in net.getBTerms()],
                "dont_touch": net.isDoNotTouch(),
            }
    data["nets"] = nets

    # The flops' clock, scan enable, scan input and scan hop
    for name, spare in data["spares"].items():
        if not SCAN_FLOP.match(spare["master"]):
            continue
        inst = block.findInst(name)
        flop = {}
        for pin, port, allowed, gate in (("CLK", re.compile(r"^clk$"), CLOCK_BUFFER, CLOCK_GATE),
                                          ("SCE", re.compile(r"^scan_en$"), HOP_CELL, None)):
            iterm = inst.findITerm(pin)
            if iterm is None:
                flop[pin] = ([], "pin missing", None)
                continue
            cells, error = trace_up(iterm, port, allowed, gate)
            flop[pin] = (cells, error, iterm.getNet().getName() if iterm.getNet() else None)
        scd = inst.findITerm("SCD")
        flop["SCD"] = scan_source(scd) if scd is not None else (None, "pin missing")
        q = inst.findITerm("Q")
        flop["Q"] = scan_hop(q) if q is not None else ([], [("pin missing", [])], [])
        data["flops"][name] = flop
    odb.dbDatabase.destroy(database)
    return data


def um(value, dbu):
    return f"{value / dbu:.2f}"


def row_at(data, x, y):
    for x0, y0, x1, orient, height in data["rows"]:
        if y0 == y and x0 <= x < x1:
            return orient, height
    return None


def check_revision(data):
    label = data["label"]
    dbu = data["dbu"]
    spares = data["spares"]
    out(f"== {label}: {data['path']}")
    out(f"group mix from $spare_rows: {', '.join(short_name(m) for m in KINDS)} "
        f"({len(EXPECTED)} cells a group, ties included); tie-low fanout at most {TIE_FANOUT}")

    # Spares by group
    by_group = {}
    for name, spare in spares.items():
        parsed = NAME.match(name)
        if not parsed:
            fail(label, f"{name} ({spare['master']}) is named like a spare but not spare_g<NNN>_<cell>_<index>")
            continue
        by_group.setdefault(int(parsed.group(1)), {})[parsed.group(2)] = name
    for number in sorted(set(by_group) - set(plan)):
        for suffix, name in sorted(by_group[number].items()):
            fail(label, f"{name} ({spares[name]['master']}) belongs to group {number}, which is not in the plan")

    # Places, boxes and mix
    out("")
    out("groups (number, lower-left corner in um, cells row by row from the bottom):")
    group_count = 0
    for number in sorted(plan):
        x_um, y_um = plan[number]
        x0, y0 = round(x_um * dbu), round(y_um * dbu)
        found = by_group.get(number, {})
        if not found:
            fail(label, f"group {number} missing (plan {x_um:.2f} {y_um:.2f} um)")
            continue
        group_count += 1
        expected_masters = {suffix: master for suffix, master, _ in EXPECTED}
        missing = [f"{suffix} ({master})" for suffix, master in expected_masters.items()
                   if suffix not in found or spares[found[suffix]]["master"] != master]
        extra = [f"{suffix} ({spares[name]['master']})" for suffix, name in found.items()
                 if expected_masters.get(suffix) != spares[name]["master"]]
        if missing or extra:
            fail(label, f"group {number} holds another mix: missing {', '.join(missing) or 'none'}; "
                        f"other {', '.join(extra) or 'none'}")
        # Expected places: rows abutting from x, each row in its row's orientation
        row_cells = [[suffix for suffix, _, row_level in EXPECTED if row_level == level]
                     for level in range(len(SPARE_ROWS))]
        group_width = 0
        level_y = y0
        expected_place = {}
        for level in range(len(SPARE_ROWS)):
            found_row = row_at(data, x0, level_y)
            if found_row is None:
                fail(label, f"group {number}: no row at {x_um:.2f} {level_y / dbu:.2f} um")
                break
            orient, height = found_row
            cell_x = x0
            for suffix, master, row_level in EXPECTED:
                if row_level != level:
                    continue
                expected_place[suffix] = (cell_x, level_y, orient)
                cell_x += data["widths"][master]
            group_width = max(group_width, cell_x - x0)
            level_y += height
        box = (x0, y0, x0 + group_width, level_y)
        for suffix, name in sorted(found.items()):
            spare = spares[name]
            bx0, by0, bx1, by1 = spare["box"]
            if not (box[0] <= bx0 and bx1 <= box[2] and box[1] <= by0 and by1 <= box[3]):
                fail(label, f"{name} lies outside its group's box ({um(bx0, dbu)} {um(by0, dbu)} um, box "
                            f"{um(box[0], dbu)} {um(box[1], dbu)} to {um(box[2], dbu)} {um(box[3], dbu)} um)")
            if spare["status"] != "FIRM":
                fail(label, f"{name} is {spare['status']}, not FIRM")
            if suffix in expected_place:
                ex, ey, eorient = expected_place[suffix]
                if (spare["x"], spare["y"], spare["orient"]) != (ex, ey, eorient) and \
                        spare["master"] == expected_masters.get(suffix):
                    fail(label, f"{name} at {um(spare['x'], dbu)} {um(spare['y'], dbu)} um {spare['orient']}, "
                                f"planned {um(ex, dbu)} {um(ey, dbu)} um {eorient}")
        text = []
        for level, suffixes in enumerate(row_cells):
            text.append(" ".join(s if s in found else f"[{s} missing]" for s in suffixes))
        others = sorted(set(found) - set(expected_masters))
        if others:
            text.append("other: " + " ".join(others))
        out(f"  group {number:3d} at {x_um:8.2f} {y_um:8.2f}: " + " | ".join(text))

    # Summary figures
    count = len(spares)
    share = 100.0 * data["spare_area"] / data["cell_area"] if data["cell_area"] else 0.0
    out("")
    out(f"{label}: {group_count} groups of {len(plan)} planned, {count} spare cells, area {data['spare_area']:.1f} um2 "
        f"(tie cells included), {share:.2f}% of the standard cells' area {data['cell_area']:.1f} um2 "
        f"(fillers, decaps, tap/physical-only cells, antenna diodes and the spares left out)", echo=True)

    # Ties
    out("")
    out("ties and outputs (every input of a gate, the diode and the flop's D low on a tie-low of its own group, "
        "the flop's RESET_B on its group's tie-high; scan and clock pins aside; gate outputs unconnected):")
    tie_problems_before = len(failures)
    for name in sorted(spares):
        spare = spares[name]
        parsed = NAME.match(name)
        if not parsed:
            continue
        group = int(parsed.group(1))
        master = spare["master"]
        is_flop = SCAN_FLOP.match(master) is not None
        is_tie = master.startswith("sg13g2_tie")
        if not is_flop and not spare["dont_touch"]:
            fail(label, f"{name} ({master}) is not dont_touch")
        for pin, info in sorted(spare["pins"].items()):
            net = info["net"]
            if info["io"] == "OUTPUT":
                if is_flop:
                    continue
                if is_tie:
                    check_tie(label, data, name, group, master, pin, net)
                elif net is not None:
                    loads = [f"{i} {p}" for i, p, d in data["nets"][net]["terms"] if i != name]
                    fail(label, f"{name} {pin} drives net {net}"
                                + (f" (loads {', '.join(loads[:4])})" if loads else ""))
                continue
            if info["io"] != "INPUT" or (is_flop and pin in FLOP_SPECIAL):
                continue
            want = "sg13g2_tiehi" if (is_flop and pin == "RESET_B") else "sg13g2_tielo"
            if net is None:
                fail(label, f"{name} {pin} floating (not tied to a {short_name(want)} of group {group})")
                continue
            drivers = [(i, p) for i, p, d in data["nets"][net]["terms"] if d == "out"]
            ports = data["nets"][net]["ports"]
            tie = drivers[0][0] if len(drivers) == 1 and not ports else None
            tie_spare = spares.get(tie)
            tie_group = NAME.match(tie) if tie else None
            if tie_spare is None or not tie_spare["master"].startswith("sg13g2_tie"):
                source = ", ".join([f"{i} {p}" for i, p in drivers] + [f"port {b}" for b in ports]) or "no driver"
                fail(label, f"{name} {pin} on net {net} from {source}, not a tie cell of group {group}")
            elif int(tie_group.group(1)) != group:
                fail(label, f"{name} {pin} tied to {tie} of another group")
            elif tie_spare["master"] != want:
                fail(label, f"{name} {pin} tied to {tie} ({tie_spare['master']}), expected a {short_name(want)}")
    if len(failures) == tie_problems_before:
        out("  every spare input on a tie cell of its own group, every gate output unconnected, "
            "every tie net inside its group, gates and ties dont_touch")

    # Flops
    out("")
    out("spare flops: CLK on the ungated clk tree (buffers only, no clock gate), SCE from scan_en (buffers and "
        "delay cells), SCD from a scan flop's Q or a scan_in port; the hop from Q to exactly one scan input or "
        "scan_out port, with every buffer or delay cell on it (hold repair included):")
    hop_cells = 0
    clock_buffers = []
    for name in sorted(data["flops"]):
        flop = data["flops"][name]
        cells, error, clock_net = flop["CLK"]
        if error:
            fail(label, f"{name} CLK not on the ungated clk tree: {error}"
                        + (f" (through {' -> '.join(c for c, _ in cells)} from the pin)" if cells else ""))
        clock_buffers.append(len(cells))
        cells_sce, error_sce, _ = flop["SCE"]
        if error_sce:
            fail(label, f"{name} SCE does not come from scan_en: {error_sce}")
        source, error_scd = flop["SCD"]
        if error_scd:
            fail(label, f"{name} SCD not from the scan chain: {error_scd}")
        paths_q, bad, notes = flop["Q"]
        hop_text = [name + " -> " + " -> ".join(path) for path in paths_q]
        out(f"  {name}: CLK on {clock_net} ({len(cells)} tree buffers from clk), SCE from scan_en through "
            f"{len(cells_sce)} buffers, SCD from {source or '?'}")
        for text in hop_text:
            out(f"    {text}")
        for note in notes:
            out(f"    note: {note}")
        hop_cells += sum(len(path) - 1 for path in paths_q)
        if bad or len(paths_q) != 1:
            reasons = [f"{what}" + (f" after {' -> '.join(cells)}" if cells else "") for what, cells in bad]
            fail(label, f"{name} Q reaches {len(paths_q)} scan inputs"
                        + (f" and {'; '.join(reasons)}" if reasons else "")
                        + (f": {' | '.join(hop_text)}" if hop_text else ""))
    if data["flops"]:
        out(f"{label}: {len(data['flops'])} spare flops, CLK through {min(clock_buffers)} to {max(clock_buffers)} "
            f"tree buffers from clk, {hop_cells} buffers or delay cells on their scan hops", echo=True)

    # Reach of each kind
    out("")
    cells = data["cells"]
    out(f"reach: for each kind, the largest Manhattan distance from a standard cell's centre to the nearest spare "
        f"of that kind (centres; {len(cells)} cells, leaving out fillers, decaps, tap/physical-only cells, "
        f"antenna diodes and the spares), at most {REACH:.0f} um:", echo=True)
    for kind in KINDS:
        names = [n for n, s in spares.items() if s["master"] == kind]
        if not names or not len(cells):
            fail(label, f"no spare {kind} in the layout")
            continue
        centres = np.array([((spares[n]["box"][0] + spares[n]["box"][2]) / 2 / dbu,
                             (spares[n]["box"][1] + spares[n]["box"][3]) / 2 / dbu) for n in names])
        nearest = np.empty(len(cells))
        which = np.empty(len(cells), int)
        for start in range(0, len(cells), 4096):
            part = cells[start:start + 4096]
            distance = np.abs(part[:, None, 0] - centres[None, :, 0]) + np.abs(part[:, None, 1] - centres[None, :, 1])
            which[start:start + 4096] = distance.argmin(1)
            nearest[start:start + 4096] = distance.min(1)
        worst = int(nearest.argmax())
        text = (f"{short_name(kind):14s} {len(names):4d} spares, worst {nearest[worst]:7.2f} um at "
                f"{data['cell_names'][worst]} ({cells[worst, 0]:.2f} {cells[worst, 1]:.2f} um), "
                f"nearest {names[which[worst]]}")
        out("  " + text, echo=True)
        if nearest[worst] > REACH:
            fail(label, f"{short_name(kind)} {nearest[worst]:.2f} um from {data['cell_names'][worst]} "
                        f"({cells[worst, 0]:.2f} {cells[worst, 1]:.2f} um), over {REACH:.0f} um")
    out("")


def check_tie(label, data, name, group, master, pin, net):
    if net is None:
        fail(label, f"{name} {pin} unconnected (its tie net {name}_net is missing)")
        return
    info = data["nets"][net]
    if net != f"{name}_net":
        fail(label, f"{name} {pin} on net {net}, not {name}_net")
    if not info["dont_touch"]:
        fail(label, f"tie net {net} is not dont_touch")
    for port in info["ports"]:
        fail(label, f"{name} {pin} drives port {port}")
    loads = 0
    for inst, term, direction in info["terms"]:
        if inst == name:
            continue
        parsed = NAME.match(inst)
        spare = data["spares"].get(inst)
        if direction == "out":
            fail(label, f"tie net {net} has another driver {inst} {term}")
        elif spare is None or parsed is None or int(parsed.group(1)) != group:
            fail(label, f"{name} {pin} drives {inst} {term} outside its group's spare inputs")
        elif SCAN_FLOP.match(spare["master"]) and term in FLOP_SPECIAL:
            fail(label, f"{name} {pin} drives scan or clock pin {inst} {term}")
        else:
            loads += 1
    if master == "sg13g2_tielo" and loads > TIE_FANOUT:
        fail(label, f"{name} drives {loads} inputs, more than {TIE_FANOUT}")


def compare(first, second):
    label = "110-115 MHz"
    out(f"== {label}: every spare's master, place, orientation, status and tie connections")
    a, b = first["spares"], second["spares"]
    dbu = first["dbu"]
    for name in sorted(set(a) - set(b)):
        fail(label, f"{name} ({a[name]['master']}) missing in {second['label']}")
    for name in sorted(set(b) - set(a)):
        fail(label, f"{name} ({b[name]['master']}) new in {second['label']}")
    same = 0
    for name in sorted(set(a) & set(b)):
        x, y = a[name], b[name]
        before = len(failures)
        if x["master"] != y["master"]:
            fail(label, f"{name} resized from {x['master']} to {y['master']}")
        if (x["x"], x["y"]) != (y["x"], y["y"]):
            fail(label, f"{name} moved from {um(x['x'], dbu)} {um(x['y'], dbu)} to "
                        f"{um(y['x'], dbu)} {um(y['y'], dbu)} um")
        if x["orient"] != y["orient"]:
            fail(label, f"{name} orientation {x['orient']} -> {y['orient']}")
        if x["status"] != y["status"]:
            fail(label, f"{name} status {x['status']} -> {y['status']}")
        ties_x, ties_y = tie_pins(first, name), tie_pins(second, name)
        if ties_x != ties_y:
            changed = sorted(p for p in set(ties_x) | set(ties_y) if ties_x.get(p) != ties_y.get(p))
            fail(label, f"{name} tie connections differ: " + ", ".join(
                f"{p} {ties_x.get(p)} -> {ties_y.get(p)}" for p in changed))
        if len(failures) == before:
            same += 1
    out(f"{label}: {same} of {len(set(a) | set(b))} spare cells equal in master, place, orientation, status "
        f"and tie connections", echo=True)


def tie_pins(data, name):
    """Pins of a spare on tie nets (and tie outputs), as pin -> net; scan and clock pins aside."""
    spare = data["spares"][name]
    is_flop = SCAN_FLOP.match(spare["master"]) is not None
    found = {}
    for pin, info in spare["pins"].items():
        if is_flop and (pin in FLOP_SPECIAL or pin == "Q"):
            continue
        found[pin] = info["net"]
    return found


revisions = []
for variable, label in (("SPARE_ODB", "110 MHz"), ("SPARE_ECO_ODB", "115 MHz")):
    if paths[variable] is None:
        continue
    data = read_revision(label, paths[variable])
    if data is not None:
        check_revision(data)
        # The cells' centres are not needed for the comparison.
        data.pop("cells")
        data.pop("cell_names")
        revisions.append(data)
if len(revisions) == 2:
    compare(*revisions)
finish(f"{len(plan)} groups, {len(revisions[0]['spares']) if revisions else 0} spare cells, both revisions "
       f"intact and equal")
