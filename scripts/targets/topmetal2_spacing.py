import os
import sys

import klayout.db as db

# LAYERS AND RULE
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)  # the rule does not apply inside inductor regions
WIDE_UM = 5.0
SPACING_UM = 5.0
RUN_UM = 50.0
SHOWN = 10

name = os.environ.get("ITEM", "top_topmetal2_spacing")
bar = f"at least {SPACING_UM:g} um where a line over {WIDE_UM:g} um wide runs beside another for over {RUN_UM:g} um"

gds = os.environ["GDS"]
if not os.path.isfile(gds):
    sys.exit(f"GDS '{gds}' cannot be read")
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds} has {len(tops)} top cells, expected one")
top = tops[0]


def flat(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# WIDE LINES
# Shrinking by half the width and growing back keeps only the parts wider than 5 um, as the kit's deck does.
# The check runs flat over the whole die, with no tiles, so that a parallel run is never cut in two.
dbu = layout.dbu
metal = flat(TOPMETAL2) - flat(INDUCTOR)
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)

# The check must be unshielded. A wide line's own edge lies on both layers and otherwise hides every facing
# edge from it, which is why the kit's TM2.bR finds nothing between two wide lines. Each pair is then found
# from both sides, so pairs are counted once by their extent.
found = metal.separation_check(wide, round(SPACING_UM / dbu), False, db.Metrics.Projection, None,
                               round(RUN_UM / dbu) + 1, None, False)
markers = {}
for pair in found.each():
    markers.setdefault(pair.bbox().to_s(), pair)
markers = sorted(markers.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))

# VERDICT
count = len(markers)
figure = f"{count} markers ({metal.count()} TopMetal2 shapes, {wide.count()} wide, top cell {top.name})"
print(f"{'PASS' if count == 0 else 'FAIL':5} {name:32}  {figure:60}  {bar}")
for pair in markers[:SHOWN]:
    box = pair.bbox()
    print(f"      {pair.distance() * dbu:.3f} um between ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"and ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
sys.exit(1 if count else 0)
