# Writes a small GDS whose child cell holds one M8 (80/0) box beside M6 and M7.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('case_top')
child = layout.create_cell('case_child')
child.shapes(layout.layer(60, 0)).insert(db.Box(0, 0, 2000, 100))
child.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 100, 2000))
if '--clean' not in sys.argv:
    child.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 2000, 160))
top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(5000, 5000))))
layout.write(sys.argv[1])
