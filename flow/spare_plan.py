# Places of the spare-cell groups, from the floorplan's rows and SRAMs.
# Writes flow/spare_groups.txt, which floorplan.tcl reads. Run by 'make spare-plan'.
import os
import sys

import numpy as np
import odb

GROUP_SITES = 43
GROUP_ROWS = 3
REACH = 150.0
# A cell of each kind lies within this distance of its group's centre.
KIND_OFFSET = 13.0
LATTICE = 136.0
CAPTURE_ROWS = 8

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SPARE_FLOORPLAN"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = block.getRows()
site_width = rows[0].getSite().getWidth() / dbu
row_height = rows[0].getSite().getHeight() / dbu
group_width = GROUP_SITES * site_width
group_height = GROUP_ROWS * row_height

# Row segments by level
levels = {}
for row in rows:
    box = row.getBBox()
    levels.setdefault(box.yMin(), []).append((box.xMin() / dbu, box.xMax() / dbu))
level_ys = sorted(levels)

# Capture-register rows beside each SRAM's pin edge stay free (place.tcl fills them).
pin_zones = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    depth = 20.0 + CAPTURE_ROWS * row_height
    if inst.getOrient() == "MX":
        pin_zones.append((x0, y1, x1, y1 + depth))
    else:
        pin_zones.append((x0, y0 - depth, x1, y0))


def free_span(level, x0, x1):
    return any(a <= x0 and x1 <= b for a, b in levels.get(level, []))


def legal(x0, y_index):
    # x0 on the site grid, y_index the lowest of the group's row levels
    if y_index + GROUP_ROWS > len(level_ys):
        return False
    ys = level_ys[y_index:y_index + GROUP_ROWS]
    if ys[-1] - ys[0] != round((GROUP_ROWS - 1) * row_height * dbu):
        return False
    x1 = x0 + group_width
    if not all(free_span(y, x0, x1) for y in ys):
        return False
    gy0 = ys[0] / dbu
    gy1 = gy0 + group_height
    for zx0, zy0, zx1, zy1 in pin_zones:
        if x0 < zx1 and zx0 < x1 and gy0 < zy1 and zy0 < gy1:
            return False
    return True


# Candidate places every 20 sites and every second row level
core = block.getCoreArea()
cx0, cx1 = core.xMin() / dbu, core.xMax() / dbu
candidates = []
for y_index in range(0, len(level_ys), 2):
    for x0 in np.arange(cx0, cx1 - group_width + 1e-6, 20 * site_width):
        x0 = round(x0, 3)
        if legal(x0, y_index):
            candidates.append((x0, y_index))
centres = np.array([(x + group_width / 2, level_ys[i] / dbu + group_height / 2) for x, i in candidates])

# Points to cover: every fourth row level, every 15 um and each segment's ends
points = []
for y in level_ys[::4] + level_ys[-1:]:
    for a, b in levels[y]:
        for x in np.append(np.arange(a, b, 15.0), b):
            points.append((x, y / dbu + row_height / 2))
points = np.array(points)
radius = REACH - KIND_OFFSET
reach = (np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])) <= radius

# A diamond lattice whose points are each moved to the nearest free place, for each of 16
# offsets, then groups for whatever the lattice leaves uncovered, most points first, and last
# any group that the others make redundant is dropped.
best = None
for offset_x in np.arange(0, LATTICE, LATTICE / 4):
    for offset_y in np.arange(0, LATTICE, LATTICE / 4):
        chosen = []
        blocked = np.zeros(len(centres), bool)

        def take(k):
            chosen.append(k)
            blocked[(np.abs(centres[:, 0] - centres[k, 0]) < group_width + 10)
                    & (np.abs(centres[:, 1] - centres[k, 1]) < group_height + 4)] = True

        for i in range(-2, int((cx1 - cx0) / LATTICE) + 3):
            for j in range(-2, int(core.dy() / dbu / LATTICE) + 3):
                if (i + j) % 2:
                    continue
                x = cx0 + offset_x + i * LATTICE
                y = core.yMin() / dbu + offset_y + j * LATTICE
                distance = np.where(blocked, np.inf, np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y))
                k = int(distance.argmin())
                if distance[k] <= 0.4 * LATTICE:
                    take(k)
        lattice_count = len(chosen)
        left = ~reach[:, chosen].any(1)
        while left.any():
            gains = np.where(blocked, 0, reach[left].sum(0))
            k = int(gains.argmax())
            if gains[k] == 0:
                sys.exit("spare_plan: some rows lie beyond every free place")
            take(k)
            left &= ~reach[:, k]
        for k in list(reversed(chosen)):
            others = [c for c in chosen if c != k]
            if reach[:, others].any(1).all():
                chosen = others
        if best is None or len(chosen) < len(best[0]):
            best = (chosen, lattice_count, offset_x, offset_y)

chosen, lattice_count, offset_x, offset_y = best
groups = sorted((candidates[k] for k in chosen), key=lambda c: (level_ys[c[1]], c[0]))
with open(os.environ["SPARE_PLAN"], "w") as out:
    out.write("# Spare-cell groups: lower-left corner in um, generated by flow/spare_plan.py\n")
    out.write(f"# lattice {LATTICE:.0f} um at offset {offset_x:.0f} {offset_y:.0f}, {len(groups)} groups\n")
    for number, (x0, y_index) in enumerate(groups):
        out.write(f"{number} {x0:.2f} {level_ys[y_index] / dbu:.2f}\n")
print(f"spare_plan: {len(groups)} groups, {lattice_count} from the lattice before pruning")
