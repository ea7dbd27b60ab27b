#!/usr/bin/env python3
"""Digest of a revision's base: the final database's instances and the filled GDS's device layers."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time

# Device and implant layers of the kit (sg13g2.lyp), by GDS layer number
# Metal, via, MIM, passivation and their fill datatypes are left out, since a metal-only change
# may alter every one of them. Every datatype of a listed layer that the GDS holds is digested.
DEVICE_LAYERS = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 13: "BasPoly", 14: "pSD",
    15: "NLDB", 28: "SalBlock", 31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo",
    44: "ThickGateOx", 45: "PLDB", 46: "PWell", 55: "EmPoly", 70: "Varicap", 90: "EmWind3",
    91: "EmWiHV3", 92: "RedBuLay", 101: "ColOpen", 112: "NLDD", 113: "PLDD", 114: "NExt",
    115: "PExt", 116: "NExtHV", 117: "PExtHV", 127: "INLDPWL", 128: "PolyRes", 131: "nBuLayCut",
    139: "ColWind", 156: "EmWiHV", 257: "isoNWell",
}

# Recognition layers read by device extraction
MARKER_LAYERS = {
    16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 40: "Substrate", 51: "HeatTrans",
    52: "HeatRes", 60: "DigiSub", 99: "Recog",
}

BASE_LAYERS = {**DEVICE_LAYERS, **MARKER_LAYERS}
NUMBERS = {name: number for number, name in BASE_LAYERS.items()}

# Listed even when absent, so that a layer that appears later shows up as a change from 0 shapes
ALWAYS_LISTED = [("Activ", 0), ("Activ", 22), ("GatPoly", 0), ("GatPoly", 22), ("Cont", 0),
                 ("NWell", 0), ("PWell", 0), ("nSD", 0), ("pSD", 0), ("ThickGateOx", 0),
                 ("SalBlock", 0)]

HASH = r"[0-9a-f]{64}"
LINE_FORMS = {
    "units": re.compile(r"units gds (\S+) odb (\d+)"),
    "instances": re.compile(rf"instances ({HASH}) (\d+)"),
    "layer": re.compile(rf"layer ([A-Za-z0-9]+/\d+) ({HASH}) (\d+)"),
    "base": re.compile(rf"base ({HASH})"),
}
HEADER = re.compile(r"# base digest gds=(\S+) top=(\S+) odb=(\S+) block=(\S+)")


class DigestError(Exception):
    pass


def sha256_lines(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


# GDS part
# Each cell gets one hash per base layer over the sorted list of its own shapes and of its
# placements of cells that hold that layer (the child's hash and one transformation per array
# member), bottom up. Cell names, cell order, instance order and arrays do not enter, and cells
# without base shapes (vias, metal-only cells) drop out.
def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    if shape.is_text():
        return f"T {shape.text_string} {shape.text_trans}"
    return f"S {shape}"


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise DigestError(f"the GDS has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"the GDS has {len(tops)} top cells, name one with --top")
    return tops[0]


def base_layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS and info.datatype >= 0:
            indexes[index] = (info.layer, info.datatype)
    return indexes


def gds_digest(path, top_name):
    import klayout.db as kdb

    if not os.path.isfile(path):
        raise DigestError(f"GDS '{path}' is missing")
    layout = kdb.Layout()
    layout.read(path)
    top = top_cell(layout, top_name)
    layers = base_layer_indexes(layout)
    reachable = set(top.called_cells()) | {top.cell_index()}

    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in reachable:
            continue
        cell = layout.cell(cell_index)
        items = {index: [shape_text(shape) for shape in cell.shapes(index).each()] for index in layers}
        counts = {index: len(items[index]) for index in layers}
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            array = instance.cell_inst
            if array.is_complex():
                places = [str(trans) for trans in array.each_cplx_trans()]
            else:
                places = [str(trans) for trans in array.each_trans()]
            for index, (child_hash, child_count) in child.items():
                items[index].extend(f"I {child_hash} {place}" for place in places)
                counts[index] += child_count * len(places)
        digests[cell_index] = {index: (sha256_lines(sorted(items[index])), counts[index])
                               for index in layers if items[index]}

    result = {(layer, datatype): (sha256_lines([]), 0) for layer, datatype in
              ((NUMBERS[name], datatype) for name, datatype in ALWAYS_LISTED)}
    for index, key in layers.items():
        result[key] = digests[top.cell_index()].get(index, (sha256_lines([]), 0))
    return layout.dbu, top.name, result


# Instance part, in OpenROAD's Python beside the GDS part
def start_instances(odb_path, out_path, openroad):
    if not os.path.isfile(odb_path):
        raise DigestError(f"database '{odb_path}' is missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "base_instances.py")
    environment = dict(os.environ, BASE_ODB=odb_path, BASE_OUT=out_path)
    environment.pop("BASE_BAD_ODB", None)
    return subprocess.Popen([openroad, "-python", "-no_splash", "-threads", "1", "-exit", script],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish_instances(process, out_path):
    log, _ = process.communicate()
    fields = {}
    if os.path.isfile(out_path):
        with open(out_path) as lines:
            for line in lines:
                key, _, value = line.strip().partition(" ")
                fields[key] = value
    if process.returncode != 0 or set(fields) != {"block", "odb_units", "instances"}:
        sys.stdout.write(log)
        raise DigestError(f"the instance part failed (exit status {process.returncode})")
    return fields


def run_digest(arguments):
    start = time.time()
    out_path = os.path.abspath(arguments.out)
    if os.path.exists(out_path):
        os.remove(out_path)
    work = tempfile.mkdtemp(prefix=".base_digest_", dir=os.path.dirname(out_path))
    instances_path = os.path.join(work, "instances.txt")
    try:
        process = start_instances(os.path.abspath(arguments.odb), instances_path, arguments.openroad)
        try:
            dbu, top_name, layers = gds_digest(os.path.abspath(arguments.gds), arguments.top)
        except BaseException:
            process.kill()
            process.wait()
            raise
        instances = finish_instances(process, instances_path)
    finally:
        if os.path.exists(instances_path):
            os.remove(instances_path)
        os.rmdir(work)

    lines = [f"units gds {dbu:g} odb {instances['odb_units']}",
             f"instances {instances['instances']}"]
    for (layer, datatype), (digest, count) in sorted(layers.items()):
        lines.append(f"layer {BASE_LAYERS[layer]}/{datatype} {digest} {count}")
    lines.append(f"base {sha256_lines(lines)}")
    header = (f"# base digest gds={os.path.abspath(arguments.gds)} top={top_name} "
              f"odb={os.path.abspath(arguments.odb)} block={instances['block']}")
    with open(out_path + ".tmp", "w") as out:
        out.write("\n".join([header] + lines) + "\n")
    os.replace(out_path + ".tmp", out_path)
    print("\n".join(lines))
    print(f"base digest written to {out_path} in {time.time() - start:.0f} s")


# Copy of a GDS with base shapes changed
# The first standard cell by name with Activ (GatPoly) drawing loses its first GatPoly shape and
# has its first Activ shape moved 5 nm east, and the first Activ fill box of the top cell moves
# 5 nm east.
def run_bad_gds(arguments):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = top_cell(layout, arguments.top)
    step = int(round(0.005 / layout.dbu))
    cells = sorted((layout.cell(index) for index in top.called_cells()), key=lambda cell: cell.name)
    cells = [cell for cell in cells if cell.name.startswith("sg13g2_")]

    def first_shape(cell, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None or cell.shapes(index).is_empty():
            return None
        return min(cell.shapes(index).each(), key=shape_text)

    changes = []
    for layer, datatype, action in ((1, 0, "move"), (5, 0, "remove")):
        for cell in cells:
            shape = first_shape(cell, layer, datatype)
            if shape is not None:
                break
        else:
            raise DigestError(f"no standard cell has shapes on {layer}/{datatype}")
        changes.append(f"{action} {BASE_LAYERS[layer]}/{datatype} {shape_text(shape)} in {cell.name}")
        if action == "move":
            shape.transform(kdb.Trans(step, 0))
        else:
            cell.shapes(layout.find_layer(layer, datatype)).erase(shape)
    shape = first_shape(top, 1, 22)
    if shape is None:
        raise DigestError(f"{top.name} has no Activ fill")
    changes.append(f"move Activ/22 {shape_text(shape)} in {top.name}")
    shape.transform(kdb.Trans(step, 0))

    layout.write(arguments.out)
    for change in changes:
        print(change + (f" by {step} database units" if change.startswith("move") else ""))
    print(f"written {arguments.out}")


# Reading and comparing digest files
def read_digest(path, role, problems):
    if not os.path.isfile(path):
        problems.append(f"{role} {path} is missing")
        return None, None
    entries = {}
    order = []
    header = None
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                if HEADER.fullmatch(line) and header is None:
                    header = HEADER.fullmatch(line)
                continue
            kind = line.split(" ", 1)[0]
            form = LINE_FORMS.get(kind)
            match = form.fullmatch(line) if form else None
            if match is None:
                problems.append(f"{role} {path} line {number}: unreadable line '{line[:80]}'")
                continue
            key = f"layer {match.group(1)}" if kind == "layer" else kind
            if key in entries:
                problems.append(f"{role} {path} line {number}: {key} appears twice")
                continue
            entries[key] = line
            order.append(line)
    if "base" not in entries:
        problems.append(f"{role} {path} has no base line")
    elif order[-1] != entries["base"]:
        problems.append(f"{role} {path}: the base line is not the last")
    elif entries["base"] != f"base {sha256_lines(order[:-1])}":
        problems.append(f"{role} {path}: the base line does not match the lines above it")
    for key in ("units", "instances", "layer Activ/0", "layer GatPoly/0", "layer Cont/0"):
        if key not in entries:
            problems.append(f"{role} {path} has no {key} line")
    return entries, header


def stale_inputs(path, header):
    stale = []
    for name in (header.group(1), header.group(3)):
        if os.path.isfile(name) and os.path.getmtime(name) > os.path.getmtime(path):
            stale.append(name)
    return stale


def run_check(arguments):
    problems = []
    report, header = read_digest(arguments.report, "report", problems)
    record, _ = read_digest(arguments.record, "record", problems)
    if report is not None:
        if header is None:
            problems.append(f"report {arguments.report} has no header naming its GDS and database")
        else:
            for name in stale_inputs(arguments.report, header):
                problems.append(f"report {arguments.report} is older than {name}")
    for problem in problems:
        print(f"FAIL  {problem}")

    differing = 0
    if report is not None and record is not None:
        for key in sorted(set(report) | set(record), key=lambda key: (key == "base", key)):
            if report.get(key) == record.get(key):
                continue
            differing += 1
            recorded = record[key][len(key) + 1:] if key in record else "none"
            found = report[key][len(key) + 1:] if key in report else "none"
            print(f"FAIL  {key}: record {recorded}, report {found}")

    if problems or differing or report is None or record is None:
        print(f"DIGEST FAIL: {differing} lines differ and {len(problems)} other problems "
              f"(report {arguments.report}, record {arguments.record})")
        return 1
    print(f"DIGEST PASS: {len(report)} lines equal (report {arguments.report}, record {arguments.record})")
    return 0


def run_verify(arguments):
    problems = []
    read_digest(arguments.report, "report", problems)
    for problem in problems:
        print(f"FAIL  {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest")
    digest.add_argument("--gds", required=True)
    digest.add_argument("--odb", required=True)
    digest.add_argument("--top", default="")
    digest.add_argument("--out", required=True)
    digest.add_argument("--openroad", default="openroad")
    bad = commands.add_parser("bad-gds")
    bad.add_argument("--gds", required=True)
    bad.add_argument("--top", default="")
    bad.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--report", required=True)
    check.add_argument("--record", required=True)
    verify = commands.add_parser("verify")
    verify.add_argument("report")
    arguments = parser.parse_args()

    try:
        if arguments.command == "digest":
            run_digest(arguments)
        elif arguments.command == "bad-gds":
            run_bad_gds(arguments)
        elif arguments.command == "check":
            return run_check(arguments)
        else:
            return run_verify(arguments)
    except DigestError as error:
        print(f"DIGEST ERROR  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
