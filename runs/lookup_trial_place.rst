==================================
Partition trial placement
==================================

``make check-place-lookup`` at commit ``923c140`` took ``pcl_lookup`` through
synthesis, floorplan, grid, scan replacement, global and detailed placement
and scan stitching on 6 threads in about 2 minutes, then ran its checks with
a global route.

Bus band
========

The first floorplans gave the write bus a band of 180 um over A and B, as
planned. The bus stage's 289 scan flops fill about 96 rows of the 100 um
column between A and B, so half of the bits had to climb the column to reach
their flops, and the global router sent them across the macros, with a
total overflow of about 14,000 (that run's log was not kept). At a 360 um band the overflow fell to 57, and to 0 once Metal5 kept no
routing reserve. The Metal5 straps over A and B avoid the wider band. A soft
blockage above the band was also tried; it pushed the stage down the column
and made the congestion worse, so it was dropped.

Result
======

From ``build/lookup/place_check.txt``::

    cells 10909, cell area 189079 um2, row area 732981 um2, utilization 25.8%
    placement legal
    unconnected supply pins 0
    scan flops 1764, not stitched 0
    setup at slow: WNS 1.243 ns, TNS 0.000 ns, 0 failing endpoints (allowed WNS -0.571)

==========================  ==============  ==============
item                        band 180 um     band 360 um
==========================  ==============  ==============
global-route overflow       about 14,000    0
setup WNS, slow corner      not judged      +1.243 ns
==========================  ==============  ==============

The worst path is SRAM B's read into ``u_lookup_engine.dout_q``, as the
macro's 9.0 ns access predicts. Timing here uses placement parasitics, 5%
derate, 0.35 ns uncertainty, scan flops and clock gates, and ideal clocks.
A clock-tree trial (``make cts-lookup``) gave +0.305 ns of setup and
+0.05 ns of hold at both corners with 384 hold buffers; it is not part of the
trial's figures.

The floorplan check (``scripts/check_floorplan.tcl``) passes keep-outs, macro
arrangement (A, B, C in R0, R0, MX; middle channel 99.8 um; bus column
101.4 um), pin sides, four chains of 441 flops and the Metal5 layer limit.
Utilization (28.2% by its measure, 25.8% by the flow's row area) misses the
50% target and is open. Not run: detailed routing, IR drop.
