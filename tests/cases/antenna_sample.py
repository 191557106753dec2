import os

import klayout.db as db

# A 0.2 um2 gate whose poly reaches a 100 um2 Metal2 plate through Metal1, with no diffusion on the net. The
# Metal2 ratio of 500 is over the kit's limit of 200, which the antenna check must flag.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_sample")
shapes = {
    (1, 0): [db.DBox(0.0, 0.0, 2.0, 1.0)],  # Activ
    (5, 0): [db.DBox(0.9, -0.5, 1.1, 2.0)],  # GatPoly
    (6, 0): [db.DBox(0.92, 1.62, 1.08, 1.78)],  # Cont
    (8, 0): [db.DBox(0.85, 1.55, 5.0, 1.85)],  # Metal1
    (19, 0): [db.DBox(4.7, 1.605, 4.89, 1.795)],  # Via1
    (10, 0): [db.DBox(4.5, 1.2, 104.5, 2.2)],  # Metal2
}
for (layer, datatype), boxes in shapes.items():
    index = layout.layer(layer, datatype)
    for box in boxes:
        top.shapes(index).insert(box)
layout.write(os.environ["GDS"])
