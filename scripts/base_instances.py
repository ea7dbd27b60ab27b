# Instance part of the base digest, and a copy with one instance moved for the bad input
import hashlib
import os
import sys

import odb


def fail(message):
    print(f"DIGEST ERROR  {message}")
    sys.exit(1)


path = os.environ.get("BASE_ODB", "")
if not path or not os.path.isfile(path):
    fail(f"database '{path}' is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{path} has no block")
block = chip.getBlock()

# Copy with one instance moved by one site
# The first standard cell by name is moved east by its site's width.
bad_path = os.environ.get("BASE_BAD_ODB", "")
if bad_path:
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getMaster().getSite() is not None]
    if not cells:
        fail(f"{path} has no standard cell to move")
    inst = min(cells, key=lambda candidate: candidate.getName())
    x, y = inst.getLocation()
    step = inst.getMaster().getSite().getWidth()
    inst.setLocation(x + step, y)
    moved = inst.getLocation()
    if moved[0] != x + step or moved[1] != y:
        fail(f"{inst.getName()} did not move")
    odb.write_db(database, bad_path)
    print(f"moved {inst.getName()} ({inst.getMaster().getName()}) from {x} {y} to {moved[0]} {moved[1]}"
          f", one site of {step}, written {bad_path}")
    sys.exit(0)

# Instances
lines = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    lines.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n")
lines.sort()
digest = hashlib.sha256("".join(lines).encode()).hexdigest()

out_path = os.environ.get("BASE_OUT", "")
if not out_path:
    fail("BASE_OUT is not set")
with open(out_path, "w") as out:
    out.write(f"block {block.getName()}\n")
    out.write(f"odb_units {block.getDbUnitsPerMicron()}\n")
    out.write(f"instances {digest} {len(lines)}\n")
