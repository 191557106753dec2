==============================================
Partition placement with SRAM B upright
==============================================

The partition's second outline keeps A and C in the west and turns B by R270,
so that its pin edge faces west into a column between the A and C stack and
B. The write bus moves to a band in the south, over C on Metal5 and then
through the rows under B. We judged each trial at placement and global route
with ``make check-place-lookup`` (``flow/lookup/place_check.tcl``: 30
congestion iterations, slow corner, placement parasitics), before any
detailed route. Trials 1 to 4 ran in ``build/lookup`` and trial A in a folder
of its own, on the working tree between commits e37dcfb and the commit that
adds this record.

Trials
======

====== ======== =================================================== ======== =========== ==========
trial  column   change                                              overflow utilization WNS
====== ======== =================================================== ======== =========== ==========
1      68.18 um first cut, outline 1479.36 x 1360.80 um              515      42.1%       +0.493 ns
2      92.18 um column 24 um wider, soft blockage in the neck        383      39.3%       +0.980 ns
3      92.18 um B's 64 read-data registers fixed beside its pins     5        39.6%       +0.305 ns
4      92.18 um B's tie cells fixed beside its pins as well          0        39.6%       +0.442 ns
A      80.18 um as trial 4, outline 1491.36 x 1360.80 um             1        41.0%       -0.088 ns
====== ======== =================================================== ======== =========== ==========

Utilization is the placed cell area over the row area, before the clock tree
and repairs, which added 22% to the cell area on the first outline (191,312
um² placed, 234,907 um² routed). WNS is setup at the slow corner with ideal
clocks.

Trial 1
-------

Global routing ended with 515 overflow, 501 of it on Metal4::

    Metal4          116061         28198           24.30%             0 /  2 / 501
    Total           699783        163350           23.34%             1 /  4 / 515

The congestion report put every violation between y 550 and 650 um, most of
them vertical edges of capacity 0 over C's top and along B's south edge.
Neither macro leaves a vertical layer free, so every route between the rows
under B and the middle channel must pass the column between C's pin row
(630.48 um) and B's south edge (572.39 um). We call that part of the column
the neck. A count of the placed nets found 171 with pins on both sides of
it, 22 of them B's read-data nets (``A_DOUT`` at y 695 to 763 um to their
``dout_q`` registers at y 512 to 542 um, under B).

The first grid also put the core's TopMetal1 straps one net off, so that a
ground strap fell in B's strip of short ``VDD!`` segments. The grid check
(``flow/lookup/grid_check.tcl``, run after the grid stage) failed on it::

    Grid: B VDD!        68 Metal4 lines, stacks a line 64 x0, 4 x8, 64 without
    Grid: FAIL 64 of B's VDD! lines have no stack

The grid now names its first net (``-starts_with POWER``) and takes the
offset as a strap centre, and the check passed from trial 2 on.

Trials 2 to 4
-------------

A wider column and a soft blockage over the neck, which keeps cells off the
tracks that the passing routes need, brought the overflow to 383. The rest
came from cells of B's that the placer drew south. B's read data is
registered next to its pins by design, but the placer put the registers under
B, near the entry select, and the nets ran the length of the column. Fixing
the 64 registers in the column at their pins' height left 5, all on
``sram_wdata`` nets and one net into C. A second count then showed 27 of B's
BIST tie cells under B, their nets crossing the neck. With the 209 tie cells
fixed beside their pins too, global routing finished clean::

    Metal4          124087         26057           21.00%             0 /  0 /  0
    Total           727102        158893           21.85%             0 /  0 /  0

Trial A, the same design with a 12 um narrower column, left one overflow on
Metal4 and missed setup by 0.088 ns at placement. We kept the 92.18 um
column, the narrowest of the trials that routes, so the partition is 1503.36
x 1360.80 um.

Trial 4 at placement
====================

::

    cells 11245, cell area 192903 um2, row area 486716 um2, utilization 39.6%
    setup at slow: WNS 0.442 ns, TNS 0.000 ns, 0 failing endpoints (allowed WNS -0.571)
    port group test_in    worst slack   0.305 ns, test_mode to u_key_builder.g_group[5].bytes_q[103]$_DFF_PN0_/RESET_B
    global route overflow none

B's farthest pins (the north end of its pin edge, up to y 1353.58 um) were
timed at placement with ideal clocks. The read path from ``A_DOUT[47]`` to
its register has 1.272 ns of slack, the address path from
``select_q[4]`` to ``A_ADDR[3]`` 5.252 ns, and the write data to
``A_DIN[7]`` 10.091 ns. The read path is the macro's 9 ns access, and its
slack is the same at every pin, because each register sits beside its pin.

Pictures: ``pcl_lookup_upright_place.png`` (key builder yellow, lookup
engine cyan, bus stage green) and ``pcl_lookup_upright_congestion.png`` (the
global router's congestion map, macros shown as blocked).

Not checked here
================

- Hold, and any timing after the clock tree. They are in the route record.
- The column width between 80 and 92 um. Trial A's single overflow may well
  clear with a few more iterations, but we did not route it.
