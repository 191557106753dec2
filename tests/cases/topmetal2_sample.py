import os

import klayout.db as db

# Two 6 um TopMetal2 lines 3 um apart over 60 um, which the spacing check must flag.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_sample")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 6.0))
top.shapes(metal).insert(db.DBox(0.0, 9.0, 60.0, 15.0))
layout.write(os.environ["GDS"])
