import re
import shutil
import sys

import klayout.db as db

gds_file = globals()["gds"]
def_file = globals()["def"]
out_file = globals()["out"]

header = []
with open(def_file) as handle:
    for line in handle:
        if line.startswith(("COMPONENTS", "PINS", "NETS")):
            break
        header.append(line)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(header), re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", "".join(header), re.M)
if not units or not die:
    sys.exit("%s: no UNITS or rectangular DIEAREA" % def_file)
x0, y0 = (int(value) / int(units.group(1)) for value in die.group(1, 2))

if (x0, y0) == (0, 0):
    shutil.copyfile(gds_file, out_file)
    print("GDS: the die starts at the origin, %s copied" % gds_file)
    sys.exit(0)

# the top cell is moved so that the die's lower left becomes its origin, as in the LEF abstract
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("%s: %d top cells" % (gds_file, len(tops)))
top = tops[0]
top.transform(db.Trans(db.Vector(-round(x0 / layout.dbu), -round(y0 / layout.dbu))))
box = top.dbbox()
if box.left < -layout.dbu or box.bottom < -layout.dbu:
    sys.exit("%s: after the move the layout reaches (%.3f, %.3f)" % (gds_file, box.left, box.bottom))
layout.write(out_file)
print("GDS: %s moved by (%.3f, %.3f) um to %s, box %s" % (gds_file, 0.0 - x0 + 0.0, 0.0 - y0 + 0.0, out_file, box))
