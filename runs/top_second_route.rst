=================
Top second route
=================

``make route-top`` takes ``pcl_top`` from synthesis to GDS on the routed
partition's views (``build/lookup/final-views``), on 6 threads. Its first
route had stalled at 34 router violations at ``u_lookup3``'s east bus pins,
with an overflow of 847 in the east bus strip. This record covers the clock
of the bus strips, two faults that the partition's new bus pins brought to
the top, and the route that followed.

Bus strip clocks
================

The strips lie 3.4 mm from the clock root, and the tree builder reached them
over unbuffered wires of up to 2 mm. In the first route their flops, 578 of
the 968 top registers on ``clk``, were clocked 1.0 to 1.4 ns after the mean
of 4.63 ns (5.57 and 6.02 ns at the valid flops), and hold repair put about
900 of its 1,213 buffers in the east strip. The trace of one valid flop's
clock::

    max_length5363/A     sg13g2_buf_16   4.271  at 4605 729
    wire5362/A           sg13g2_buf_16   4.486  at 5192 782
    wire5361/A           sg13g2_buf_16   4.789  at 5970 782
    u_bus_east.valid_q/CLK               5.615  at 6888 1886

``cts.tcl`` now takes each strip's clock gate and valid flops off the tree
and feeds them through a chain of ``sg13g2_buf_16`` every 400 um, along the
spine and up the strip. The chain is tapped from the trunk's delay buffers at
the point that puts the strip's data flops at the mean arrival of the other
top registers, and the valid flops get a short chain of their own to match
the gated flops. The west strip takes the bus from input ports with a
minimum delay of 0, so it is matched 0.25 ns early. Matching at the fast
corner instead left the west strip 0.71 ns early at the slow corner, beyond
the 0.5 ns that a port register may lie from the mean, so both strips are
matched at the slow corner. On the trial views this cut the hold buffers from
1,213 to 589, and none were left in the east strip.

Faults from the long bus pins
=============================

The partition's bus pins now run across its SRAMs (see the partition's
second route). The first top run on those views went wrong twice:

- The placer saw the pins' centres 392 um inside the partitions and spread
  the strip cells over half the die (x from 13 to 3,497 um for the west
  stage). The tree builder then balanced every branch to the strips with 306
  delay buffers, for a mean arrival of 8.6 ns.
- Global routing reached the long pins over the partitions, where the
  abstract blocks every layer, and overflowed by 161,724::

      Metal5   1189799   139405   11.72%   7 /  3 / 102656
      Total    4246575   527907   12.43%  20 / 42 / 161724

``flow/top/partition_abstract.py`` now writes the top's copy of the
partition LEF with each bus pin cut back to its outer micron. The rest of
the shape stays under the abstract's Metal5 obstruction. In addition, the
strips get a repeater feed from the clock port before the tree is built
(``pre_cts.tcl``), so that they are early for the tree builder, which then
delays them rather than every other branch.

Scan hops and channels
======================

The next route stopped at 197 shorts on Metal3 between three repair buffers
of one net and the partitions' obstructions. The core-clock chain hops once
from the west bus strip to the east one, and the long-wire repair had put
its buffers on the straight line between them, in the 30 um channels
between the partitions::

    net5080   wire5080 sg13g2_buf_8 A 5180 1564
              wire5081 sg13g2_buf_8 X 3480 1564

Blocking the channels sent the hold buffers of the bus bits between
neighbouring partitions to the spine, 760 um below, and global routing
overflowed by 43,173. The channels stay open, and a scan hop that crosses a
partition above the spine now gets repeaters of its own down the strip,
along the spine and up the far strip (``scan_stitch.tcl``, one hop with 21
repeaters).

Route
=====

The run took 95 minutes on 6 threads. Global routing ended with an overflow
of 865 at the top of the east strip's span, and the detailed router reached
0 violations. Antenna repair after detailed routing then ran five rounds
(623, 19, 5, 5 and 6 violations) with a detailed route each, and left three
nets, which sign-off also reports.

========================================  ===========  ===========
item (flow's reports)                     first route  this run
========================================  ===========  ===========
global route overflow                     847          865
router violations at the end              34 (open)    0
hold buffers after the tree               1,213        1,318
antenna nets left after repair            not run      3
========================================  ===========  ===========

The GDS, netlist, SPEF and SDC are written to ``build/top-final``. The sign-off run of this layout is recorded in
``runs/signoff_top.rst``.

Restored results
================

After the route, an edit of ``flow/top/func.sdc`` (case analysis under
sign-off only) changed the top's input hash, and ``make scan-shift-final``
started the top again from synthesis, which empties ``build/top-final``'s
results before it runs. It was stopped in synthesis. The routed database was
taken back from the sign-off tool's copy of it
(``build/signoff/pcl_top/layout/final.odb``, read from ``6_final.odb`` at
the start of a sign-off run), its constraints written again from
``func.sdc``, and ``make do-6_report do-gds`` wrote the SPEF, netlist and
GDS again. The sign-off run and the scan shift simulation of the top read
these restored files. Flat timing and the target checks had read the
original ones just before. A clean ``make
route-top`` rebuilds them, since the flow's part of the SDC did not change.
