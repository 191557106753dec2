====================
Top first route
====================

``pcl_top`` was taken through clock tree, global routing and detailed
routing in ``build/top-final``, with the routed partition's abstract and timing
views from ``build/lookup/final-views``. The trial placement in
``build/top`` is left as it was, since ``make check`` places and judges it.
The target is ``make route-top``, which needs ``final-views-lookup`` first.

Clock tree
==========

The tree is built with leaf clusters of 8 (the kit's fanout limit) and
buffers every 100 um. The partition views carry the partition's insertion
delay as ``max_clock_tree_path`` (1.74 ns slow, 0.80 ns fast), and the tree
builder balanced the four partition clock pins against it. From the clock
tree log (slow corner, placement parasitics)::

    [INFO FLW-0990] Top registers on clk: 968, mean arrival 4.630 ns.
    [INFO FLW-0991] Clock pin u_lookup0/clk at 2.978 ns.
    [INFO FLW-0991] Clock pin u_lookup3/clk at 2.787 ns.
    [INFO FLW-0991] Clock pin u_resolve.u_action_ram.u_macro/A_CLK at 4.841 ns.
    [INFO FLW-0991] Clock pin u_resolve.u_final_ram.u_macro/A_CLK at 4.965 ns.

With the 1.74 ns inside, the partitions' registers are clocked at 4.53 to
4.72 ns, within 0.1 ns of the top's mean. The port budgets are read again
after the tree (``flow/top/cts.tcl``), and setup and hold are repaired there
in place of the stock repair.

Causes and fixes
================

- The stock clock tree stage legalizes with a limit of 100 rows. Clock net
  repair left two buffers over ``u_lookup2`` and ``u_lookup3``, further than
  that from any row
  (DPL-0036). ``flow/top/stock_calls.tcl`` gives every stock
  ``detailed_placement`` call the placement stage's limit of 1500 um.
- The outer bus stages lie 3 to 4 mm from the clock root. Clock net repair
  laid the buffers to ``u_bus_east``'s clock gate on a straight line across
  the partitions, legalization moved them far aside, and the last wire gave
  the gate 1.37 ns of delay at the fast corner. Its flops were clocked at
  5.05 ns against a mean of 4.72 ns, and hold from ``u_lookup3`` missed by
  up to 0.66 ns on all 288 bits. Hold repair stopped at its buffer limit
  (RSZ-0060, 1307 buffers, -0.32 ns left). ``cts.tcl`` now lays that chain
  under the partitions and up the strip, which brought the east flops to
  4.70 ns, and the buffer limit is raised to 50%.
- Even so, 1213 hold buffers went in, 552 of them in the east strip, and
  global routing ended with an overflow of 847 there. It is allowed to end
  so (``-allow_congestion``), the stock incremental routes get the same
  flag, and the repair at global route is skipped, since its incremental
  route stopped on the overflow (GRT-0116).
- The partition abstract has no antenna values. ``flow/top/antenna.tcl``
  puts an ``sg13g2_antennanp`` beside each partition input (1300) and each
  gate that a partition drives (385) before global routing. Bus bits that
  pass straight to the next partition across the 30 um channel get none.

Results
=======

The clock tree stage repaired setup and hold against the propagated tree
(slow and fast corners, placement parasitics). From ``4_1_cts.log``::

    [INFO RSZ-0094] Found 596 endpoints with setup violations.
        final | ... | -0.149 | -0.2 | -2.8 | 43 | u_cmd_fifo.g_entry\[2\].stored\[58\]$_DFF_P_/SCE
    [INFO RSZ-0046] Found 818 endpoints with hold violations.
        final | 0 | 1213 | 0 | +0.2% | 0.050 | 0.000 | u_resolve.res_data[7]$_DFF_PN0_/D

Global routing (``5_1_grt.log``) ended with overflow in the east strip::

    Total          4245987        262168            6.17%             6 / 18 / 847
    [INFO GRT-0018] Total wirelength: 2100348 um

=======================  ============  =============  ============
figure                   stock limit   limit of 50%   east fix
=======================  ============  =============  ============
east bus flops (slow)    5.05 ns       5.05 ns        4.70 ns
hold buffers             1307          1537           1213
of them in east strip    not counted   879            552
hold WNS after repair    -0.32 ns      +0.051 ns      +0.050 ns
global route overflow    not reached   not settled    847
=======================  ============  =============  ============

With the limit alone, global routing had not settled after 60 of its extra
iterations and was stopped.

Detailed routing had not finished when this record was written. It went
from 3638 violations after the first pass to 68 after the tenth and 34
after the twentieth, nearly all shorts on Metal5 and TopMetal1 at the east
bus pins of ``u_lookup3``, where the routes into the east strip meet its
hold buffers (``5_route_drc.rpt-10.rpt``)::

    srcs: net:bus_data\[1206\] inst:u_lookup3
    bbox = (6838.8700, 2013.1700) - (6839.4900, 2013.7900) on Layer Metal5

Fill, the final report and the GDS merge with the partition's
``6_final.gds`` follow in the same run. The routed top has no picture yet.

Not checked
===========

- Sign-off has not judged this layout. ``build/top-final/after_route.sh``
  waits for the routing run, draws the routed top and then starts
  ``signoff run signoff/pcl_top.toml -j 6`` without drc.
- The two ungated ``valid_q`` flops of the bus stages hang on long leaves of
  the register tree (6.02 ns west, 5.57 ns east, slow, measured before the east fix, which
  leaves them alone). Both are port
  registers and lie more than 0.5 ns from the mean, so the clocks check is
  expected to fail on them.
- Setup misses of up to 0.149 ns remain on scan enable into the command
  FIFO and APB registers (43 endpoints).
- Timing at global route was not repaired, and antennas are repaired only
  after detailed routing. The stricter antenna deck was not run.
- The partition's views and layout were rebuilt from the same flow inputs
  while this run was routing. The new views have the sizes of those that
  the top was built with, but the two sets were not compared.
