# ==========================================================================
# overlap_macros.py  Deliberately broken copy with two SRAMs overlapping
# ==========================================================================
#
# openroad -python -exit tests/faults/overlap_macros.py -- IN OUT
#
# Deliberate test damage: moves the second 256x32 SRAM onto the first, so
# that the flow's placement check must report an overlap.

import sys

import odb

arguments = sys.argv[1:]
if arguments and arguments[0] == "--":
    arguments = arguments[1:]
source, target = arguments

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x32"),
               key=lambda i: i.getBBox().xMin())
first, second = srams[0], srams[1]
second.setPlacementStatus("PLACED")
second.setLocation(first.getLocation()[0] + 1000, first.getLocation()[1])
second.setPlacementStatus("FIRM")
odb.write_db(db, target)
