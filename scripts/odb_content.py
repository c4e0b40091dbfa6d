# Content digest of a database, for builds whose bytes differ
#
# Run as: openroad -python -no_init -exit scripts/odb_content.py DATABASE
# Prints one sha256 each for the DEF that the database writes, its global-route guides and the preferred access
# points of its instances' pins by place and layer, without the access points' ids.

import hashlib
import os
import sys
import tempfile

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: odb_content.py DATABASE")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"{sys.argv[1]} holds no block")

# Write the DEF and hash it
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "block.def")
    odb.write_def(block, path)
    with open(path, "rb") as channel:
        def_digest = hashlib.sha256(channel.read()).hexdigest()

# Hash the guides, net by net in name order
guides = hashlib.sha256()
guide_count = 0
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    for guide in net.getGuides():
        box = guide.getBox()
        guides.update(f"{net.getName()} {guide.getLayer().getName()} {box.xMin()} {box.yMin()} "
                      f"{box.xMax()} {box.yMax()}\n".encode())
        guide_count += 1

# Hash the preferred access points by place and layer
access = hashlib.sha256()
access_count = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        for point in iterm.getPrefAccessPoints():
            location = point.getPoint()
            access.update(f"{inst.getName()} {iterm.getMTerm().getName()} {location[0]} {location[1]} "
                          f"{point.getLayer().getName()}\n".encode())
            access_count += 1

print(f"def {def_digest}")
print(f"guides {guides.hexdigest()} ({guide_count})")
print(f"access points {access.hexdigest()} ({access_count})")
