==============================
Partition first route
==============================

``make route-lookup`` takes ``pcl_lookup`` from its placed database through
the clock tree, global route, antenna repair, detailed route and fill to
``6_final.odb`` and ``6_final.gds``, on 6 threads in about 12 minutes, most
of it detailed routing. ``make final-views-lookup`` then writes the LEF and
one Liberty a corner from the routed database into
``build/lookup/final-views/``. The trial views in ``results/`` stay as the
top's placement reads them.

Clock tree
==========

The tree is built with leaf clusters of 8 and 100 um between buffers. The
tree builder puts the SRAMs and the 14 clock gates on one macro tree, and
gives each SRAM a chain of 9 to 11 delay buffers to match the gated register
trees behind the gates. It overshot by up to two buffers, so ``cts.tcl``
shortens each chain until the SRAM clock pin is no later than 50 ps after the
mean arrival at its own ``dout_q`` registers. From ``4_1_cts.log``::

    SRAM clock u_sram_a: 0 delay buffers removed, pin 1.949 ns, dout_q mean 1.929 ns (slow).
    SRAM clock u_sram_b: 2 delay buffers removed, pin 1.902 ns, dout_q mean 1.872 ns (slow).
    SRAM clock u_sram_c: 1 delay buffers removed, pin 1.886 ns, dout_q mean 1.928 ns (slow).

The SDC is then read again with the tree marked as built, and setup and hold
are repaired against the port budgets.

Causes and fixes
================

The first route met setup (+0.56 ns at the slow corner) but missed hold by
up to 0.19 ns at 21 endpoints, all of them ``A_DIN`` pins of SRAM B, at both
corners. An
SRAM input needs up to 0.92 ns of hold at 1.08 V, and the placement and
global-route estimates gave these short paths about twice the wire load
that extraction found (0.105 pF against 0.056 pF on ``sram_wdata[27]``).
Repair at global route therefore saw +0.215 ns where the final report found
-0.193 ns. We give the SRAM clock pins 0.5 ns of hold uncertainty, in place
of 0.05 ns, for the repairs after the tree and at global route, and
``post_global_route.tcl`` removes it again before the constraints are
saved. This cost 171 more hold buffers (510 after the tree, 37 at global
route).

The scan-enable buffers and their nets shared names, so the final report
could not read the parasitics of those nets (over 1,000 STA-1652 warnings).
The nets now carry a ``_net`` suffix.

=======================================  ============  =============
item (flow's final report)               first route   signed-off run
=======================================  ============  =============
setup WNS, slow corner                   +0.56 ns      +0.55 ns
hold WNS, slow corner                    -0.19 ns      +0.04 ns
hold WNS, fast corner                    -0.10 ns      +0.17 ns
hold violations                          21            0
router markers                           0             0
hold buffers (tree + global route)       339 + 24      510 + 37
parasitics warnings (STA-1652)           over 1,000    0
=======================================  ============  =============

Sign-off
========

``signoff run signoff/pcl_lookup.toml -j 6`` ran once on the second layout,
in about 27 minutes, nearly all of it in the DRC deck. It ended in
``SIGNOFF FAIL pcl_lookup (not signed off): 26 passed; failed: routing,
electrical, record``. Timing, DRC, LVS, antenna, grid and IR passed. The
tool gives setup slack +1.111 ns and hold slack +0.040 ns (fast corner),
0 router violations and 0 DRC markers. The failures were:

- ``routing/top_layer``: 49 nets above Metal5, the ``pbw_out`` bits at
  the east bus pins, with 224 um on TopMetal1. The detailed router took
  TopMetal1 as its top layer from ``fastroute.tcl``, which lists it for
  the global router's capacity. Over SRAM B, Metal5 is the only free layer,
  and the bits need short jogs between their flop rows in the bus column and
  their pins. With the router held to Metal5 (``set_routing_layers`` before
  detailed routing, since the router refuses its own layer options with
  DRT-0509) it still had 181 Metal5 shorts between ``pbw_out`` bits after
  30 iterations, and we stopped it. On ``signoff/pending``.
- ``electrical/slew`` (4 items): ``u_sram_c.u_macro/A_ADDR[9]`` has
  0.849 ns against 0.595 ns at the slow corner. A hold delay cell drives it
  over a wire that extracts at 0.089 pF, against 0.045 pF estimated at global
  route, so repair did not see it. It is on ``signoff/pending``.
- ``electrical/port_buffers``: ``scan_in[3]``, ``scan_out[0]`` and
  ``scan_out[1]`` meet a flop directly, since the chains are stitched after
  port buffering. On ``signoff/pending``.
- ``record``: ``runs/signoff.csv`` has no row for ``pcl_lookup`` yet. On
  ``signoff/pending``.

Two other fixes were tried and taken out again. A buffer for each scan port in
``scan_stitch.tcl`` changed the placement, and hold repair at global route
then found 364 endpoints. It was still working on ``u_bus_stage.ctrl_q[2]``
in the bus column after six minutes, and we stopped it. A run with
``SLEW_MARGIN = 40`` as well, started by the top's ``make route-top``, stopped
there after 15 minutes with GRT-0232 (congestion). The slew margin has not
had a run on its own.

Not checked
===========

The committed flow rebuilds the signed-off layout. IR drop was judged with
ideal supplies on the TopMetal1 pins, density was not checked, and the final
views have not been read by the top yet.
