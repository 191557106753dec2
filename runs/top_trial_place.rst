=====================
Top trial placement
=====================

``make views-lookup place-top`` at commit ``aff50cf`` took
``pcl_top`` through synthesis, floorplan, grid, scan and placement in about
3.5 minutes on 6 threads, with four instances of one partition abstract.
The partition's LEF and Liberty views come from its placed database, one
OpenROAD session a corner. They are trial views with placement parasitics,
so every top timing figure here is an estimate.

Causes and fixes
================

- Region fences around the outer bus stages made global placement diverge
  (GPL-0304). Placement blockages around the 80 um strips keep the stages
  there instead.
- With the whole strip open, the stage's flops spread far above and below
  the bus band and global routing overflowed (about 5,600). Opening only a
  span of the strip centred on the band, and fixing the two stage clock
  gates, brought the overflow to 0.
- ORFS repairs setup only after the clock tree, and the long spine nets
  missed by up to 1.3 ns at placement. A repair after detailed placement
  (``flow/top/detail_place.tcl``) closes them.
- Views taken from the partition's first, unrepaired placement asked for
  7.17 ns of setup at ``scan_en``, which the top's 4.57 ns input budget
  could not give (-3.5 ns at four pins). Views from the repaired placement
  ask for 2.79 ns.

Result
======

From ``build/top/place_check.txt``::

    cells 5909, cell area 131811 um2, row area 5375726 um2, utilization 2.5%
    scan flops 1436, plain flops 0, clock gates 12
    placement violations 0
    TopMetal2 supply lines 72, wide pairs closer than 5 um 0
    setup at slow: worst slack 0.127 ns, WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints (allowed WNS -0.571)
    global route overflow 0, at the shared tables 0 (x 3211 to 4195, y -89 to 760)

The worst path runs from ``test_mode`` through the top's reset bypass
multiplexer into ``u_lookup3/rst_n``. The floorplan check passes every item:
partitions R0 in a row with 30.2 um channels, the final table R0 over the
action table MX with a 120.9 um channel, all pins on their sides, die
6970 x 2170 um (3.21 to 1), six chains through 16 partition segments, and
TopMetal1 as the top signal layer.

Not run: clock tree, routing, flat timing across both levels, IR drop and
the shift mode's timing on the placed database. The top's cells fill 2.5%
of its rows, because the die's size follows the four partitions and the
3 to 1 outline.
