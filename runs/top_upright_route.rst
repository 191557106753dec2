===========================================
Top route on the second outline
===========================================

The top was built again on the partition's second outline: the die is
6301.84 x 2170 um (four partitions of 1503.36 um, the 30 um gaps, the strips
and the edges), and the strips follow the partitions' bus band, now 98 to
461 um above their south edge. No top script changed except the die width,
which ``flow/top/config.mk`` now derives from the partition's outline. The
repairs that were sized on the first outline's placement are derived by the
scripts from the new placement. ``make eco-top`` built the top on 6 threads
with the views of the partition's third upright route
(``runs/lookup_upright_route.rst``), on the flow of commit 239d34d. A first
build on the views of the partition's first upright route ran the same way
and reached its ECO. It served as a trial, and its figures are not used.

Floorplan and clock tree
========================

::

    [INFO FLW-0970] Partitions at y 797.58, x from 98.88 with pitch 1533.6.
    [INFO FLW-0971] u_bus_west: 577 cells, 20472 um2, open in x 10.08 to 90.08, y 797.58 to 1398.60.
    [INFO FLW-0972] Shared tables in x 2985.76 to 3810.24, pin rows 120.92 um apart.
    [INFO FLW-0987] u_lookup0 clock pin: 1.870 ns with its driver, 2.071 ns after 2 delay buffers, 3.986 ns with the view's insertion delay, target 4.026 ns.
    [INFO FLW-0985] u_lookup1/test_mode: 1.717 ns, 1.974 ns after 1 delay cells, latest register 1.819 ns, fast corner.
    [INFO FLW-0981] Bus into the east strip: 289 delay cells.
    [INFO FLW-0995] Antenna diodes: 385 at gates driven by a partition.

The rules of the first outline gave these repairs again. One test input
(``u_lookup1/test_mode``) switches before that partition's latest register
at the fast corner and got one ``sg13g2_dlygate4sd1_1``, as on the fifth
route of the first outline. Every top load of ``u_lookup3``'s bus outputs
got its delay cell (289), and 385 diodes stand beside the top gates that a
partition drives. The partitions' clock pins came within 0.28 ns of the
target, ``u_lookup2`` the latest at 4.299 ns with its view's insertion delay.

Route and ECO
=============

Global routing finished with no overflow. The detailed route took 42
iterations (16 min 51 s) to reach no violation. The trial build had
reached none in four. The last 76 violations stayed for several iterations
as Metal4 spacing and shorts beside the final table's pins (x 3480 to 3520
um), and they cleared. The ECO (``flow/top/eco.tcl``) found 14 hold
endpoints below its margin, inserted 14 hold buffers and one diode at
``u_resolve.res_data[9]``, and left setup at +1.696 ns and hold at +0.082
ns on its own extraction.

Own checks
==========

``make flat-timing`` meets all 40 pin groups at both corners on every
instance (``doc/budgets.rst``, section Second outline). ``make targets``::

    PASS  top_channel_u_lookup0_u_lookup1   30.24 um                                                      0 to 40 um
    PASS  top_outline_aspect                2.90 to 1 (6301.84 x 2170.00 um)                              2.7 to 3.3
    PASS  lookup_clk_insertion_slow         2.029 ns max (min 1.749, mean 1.882, 1764 registers, extracted)  at most 2.50 ns
    PASS  top_clk_insertion_slow            4.144 ns max (min 3.777, mean 3.931, 968 registers, extracted)  at most 6.00 ns
    PASS  top_clk_skew_slow                 0.367 ns                                                      at most 0.50 ns
    PASS  top_topmetal2_spacing             0 markers (72 TopMetal2 shapes, 72 wide, top cell pcl_top)    at least 5 um where a line over 5 um wide runs beside another for over 50 um
    PASS  top_crossing_antenna              0 over, 6 standing up to 220 (transistor gates, 57 rules, top cell pcl_top)  no gate over the kit's antenna rules on the assembled layout, Ant.b up to 220 stands
    targets PASS: 19 passed, 0 failed, 8 not limited by the SDC

``make xcheck``, ``make scan-shift-final`` (4 chains of the partition and 6
through the top), ``make views`` (22 files) and the negative runs of flat
timing and targets passed on the same build.

Sign-off
========

``signoff run signoff/pcl_top.toml -j 8 --record`` judged the top after its
ECO, with the kit's extra DRC rule files::

    PASS  slack        42 of 42 items passed, 250 s
    PASS  lvs          12 of 12 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 9366 s
    SIGNOFF PASS pcl_top: 31 passed; not applicable: rebuilt, faults, record

==================  ==============  =============
figure              second outline  release 1.0
==================  ==============  =============
setup, slow         +1.662 ns       +0.871 ns
hold, worst corner  +0.058 ns       +0.077 ns
IR drop             0.051%          0.039%
power               62.05 mW        60.46 mW
clock skew          0.352 ns        0.372 ns
cell area           182,795 um²     186,470 um²
die area            13.675 mm²      15.125 mm²
==================  ==============  =============

Its slack check times the partitions by their Liberty views. Flat timing
times them by their netlists (slow setup +0.967 ns, fast hold +0.007 ns).

Not checked
===========

- The kit's DRC did not check density (the tool's note).
- The tool's antenna check does not see the partitions' inputs, whose
  abstract has no antenna figures. ``top_crossing_antenna`` stands in.
- This build was not made from a clean clone, and ``make signoff`` did not
  run as one target. Each of its parts ran on this build. Release 1.1
  (``release_1_1.rst``) later ran ``make signoff`` as one target from a clean
  clone and gave the same databases.
