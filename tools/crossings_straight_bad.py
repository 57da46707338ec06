# Bad inputs for the east-turn rule of tools/crossings_straight.py
#
# From the routed qra_top, writes two databases that the check must fail:
#   inverter.odb  the first buffer on a buffered east-turn connection takes an inverter master (same pins, A and Y)
#   extra_load.odb  the net from tile 7's pin into that buffer also drives the input of a new buffer placed beside it
# usage: openroad -python -exit tools/crossings_straight_bad.py TOP_DATABASE.odb OUT_FOLDER
# Prints the connection and the buffer that it changed, for the caller to find in the check's output.

import os
import re
import sys

import odb

if len(sys.argv) != 3:
    print("usage: openroad -python -exit tools/crossings_straight_bad.py TOP_DATABASE.odb OUT_FOLDER")
    sys.exit(2)
database, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def first_buffer(block):
    tiles = {}
    for inst in block.getInsts():
        match = re.search(r"g_tile\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().getName() == "qra_tile" and match:
            tiles[int(match.group(1))] = inst
    east = tiles[len(tiles) // 2 - 1]
    for iterm in sorted(east.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
        if not iterm.getMTerm().getName().startswith("row_out_data") or iterm.getNet() is None:
            continue
        loads = [other for other in iterm.getNet().getITerms() if other.getId() != iterm.getId()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return iterm, loads[0]
    sys.exit("no buffered east-turn connection in " + database)


# Inverter in place of the buffer
db, block = load(database)
pin, buffer_input = first_buffer(block)
buffer = buffer_input.getInst()
flavour = buffer.getMaster().getName().split("_ASAP7_75t_")[1]
inverter = db.findMaster(f"INVx3_ASAP7_75t_{flavour}")
if inverter is None or not buffer.swapMaster(inverter):
    sys.exit(f"cannot give {buffer.getName()} an inverter master")
print(f"inverter: tile pin {pin.getMTerm().getName()}, {buffer.getName()} now {inverter.getName()}")
odb.write_db(db, os.path.join(out, "inverter.odb"))

# A second load on the net into the buffer
db, block = load(database)
pin, buffer_input = first_buffer(block)
buffer = buffer_input.getInst()
extra = odb.dbInst_create(block, buffer.getMaster(), "crossings_bad_extra_load")
extra.setLocation(*buffer.getLocation())
extra.setPlacementStatus("PLACED")
extra.findITerm("A").connect(pin.getNet())
print(f"extra load: tile pin {pin.getMTerm().getName()}, {extra.getName()}/A on net {pin.getNet().getName()}")
odb.write_db(db, os.path.join(out, "extra_load.odb"))
