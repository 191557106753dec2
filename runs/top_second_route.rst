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
