# Copies of a database with one spare-cell fault each, for check-spares-bad
# The dont_touch marks are lifted for an edit and set again after it, so that only the edit differs.
import os
import sys

import odb

source = os.environ["SPARE_ODB"]
folder = os.environ["SPARE_BAD"]
os.makedirs(folder, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    return database, database.getChip().getBlock()


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"bad_spares: {name} is not in {source}")
    return inst


def free(*objects):
    held = [item for item in objects if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    return held


def hold(held):
    for item in held:
        item.setDoNotTouch(True)


def save(database, name, what):
    path = os.path.join(folder, name)
    odb.write_db(database, path)
    odb.dbDatabase.destroy(database)
    print(f"bad_spares: {path}: {what}")


def scan_load(q_net):
    loads = [iterm for iterm in q_net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        sys.exit(f"bad_spares: {q_net.getName()} has {len(loads)} loads")
    return loads[0]


# (a) One spare input floating
database, block = load()
inst = find(block, "spare_g010_nand2_1_0")
iterm = inst.findITerm("A")
held = free(inst, iterm.getNet())
iterm.disconnect()
hold(held)
save(database, "floating.odb", "spare_g010_nand2_1_0 A disconnected")

# (b) A spare gate's output on a net to another spare's input
database, block = load()
gate = find(block, "spare_g020_nand2_1_0")
other = find(block, "spare_g020_inv_1_0")
held = free(gate, other, other.findITerm("A").getNet())
other.findITerm("A").disconnect()
net = odb.dbNet.create(block, "spare_bad_net")
gate.findITerm("Y").connect(net)
other.findITerm("A").connect(net)
hold(held)
save(database, "driven.odb", "spare_g020_nand2_1_0 Y drives spare_bad_net into spare_g020_inv_1_0 A")

# (c) The 115 MHz copy: one spare one site east, another resized
database, block = load()
site = block.getRows()[0].getSite().getWidth()
moved = find(block, "spare_g030_nor2_1_0")
resized = find(block, "spare_g031_nand2_1_1")
held = free(moved, resized)
status = moved.getPlacementStatus()
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x + site, y)
moved.setPlacementStatus(status)
if not resized.swapMaster(database.findMaster("sg13g2_nand2_2")):
    sys.exit("bad_spares: spare_g031_nand2_1_1 could not be resized")
hold(held)
save(database, "eco.odb", f"spare_g030_nor2_1_0 moved by {site} dbu, spare_g031_nand2_1_1 resized to sg13g2_nand2_2")

# (d) One whole group deleted
database, block = load()
cells = [inst for inst in block.getInsts() if inst.getName().startswith("spare_g050_")]
if not cells:
    sys.exit("bad_spares: group 50 is not in the database")
nets = set()
for inst in cells:
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                nets.add(iterm.getNet().getName())
for inst in cells:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
for inst in cells:
    odb.dbInst.destroy(inst)
for name in sorted(nets):
    net = block.findNet(name)
    net.setDoNotTouch(False)
    odb.dbNet.destroy(net)
save(database, "deleted.odb", f"group 50 deleted, {len(cells)} cells and {len(nets)} tie nets")

# (e) A spare flop below a clock gate
database, block = load()
flop = find(block, "spare_g040_sdfrbpq_1_0")
gated = None
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_slgcp") and inst.findITerm("GCLK").getNet() is not None:
        gated = inst.findITerm("GCLK").getNet()
        gate_name = inst.getName()
        break
if gated is None:
    sys.exit("bad_spares: no clock gate drives a net")
flop.findITerm("CLK").disconnect()
flop.findITerm("CLK").connect(gated)
save(database, "gated.odb", f"spare_g040_sdfrbpq_1_0 CLK on {gated.getName()}, behind {gate_name}")

# (f) An inverter on a spare flop's scan hop
database, block = load()
flop = find(block, "spare_g060_sdfrbpq_1_0")
q_net = flop.findITerm("Q").getNet()
load_pin = scan_load(q_net)
held = free(load_pin.getInst(), q_net)
load_pin.disconnect()
inverter = odb.dbInst.create(block, database.findMaster("sg13g2_inv_1"), "bad_hop_inv")
inverter.setLocation(*load_pin.getInst().getLocation())
inverter.setPlacementStatus("PLACED")
inverter.findITerm("A").connect(q_net)
net = odb.dbNet.create(block, "bad_hop_inv_net")
inverter.findITerm("Y").connect(net)
load_pin.connect(net)
hold(held)
save(database, "inverted.odb",
     f"bad_hop_inv between spare_g060_sdfrbpq_1_0 Q and {load_pin.getInst().getName()} {load_pin.getMTerm().getName()}")
