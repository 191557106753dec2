=================
Top third route
=================

The third route of ``pcl_top`` took the partition's third route (revised
budgets), the row cut before the strips' clock gates are fixed, the buffer on
``scan_out[5]`` and 40% slew and capacitance margins in repair. It was
stopped in antenna repair and rebuilt with one more change.

One net across u_lookup3
========================

Synthesis to global routing took 12 minutes. Global routing ended with an
overflow of 232, all on Metal3, against 865 in the second route::

    Metal3         1194636        115437            9.66%             1 /  0 / 232

The detailed router came down to one short within minutes and kept it for
all 64 iterations (87 minutes), and then again in the first antenna round::

    violation type: Short
        srcs: inst:u_lookup3 net:net5169
        bbox = (5200.8000, 1389.6800) - (6871.2000, 1389.8800) on Layer Metal3

The short runs across the whole width of ``u_lookup3``. ``net5169`` joins two
long-wire repeaters on the straight line from ``u_bus_east.out_data[7]`` in the
east bus strip to the next scan flop in the spine::

    net2947: wire5170/A (6881.28 1519.56)  u_bus_east.out_data[7]/Q (6901.44 1564.92)
    net5169: wire5170/X (6881.28 1519.56)  wire5169/A (5181.6 1375.92)
    net5168: wire5169/X (5181.6 1375.92)   wire5168/A (4560.48 782.46)

The partition blocks every signal layer, so the only route over it was an
overflowing one. ``scan_stitch.tcl`` sends a scan hop under the partitions
only when both flops lie above the spine on either side of a partition, which
missed this hop from a strip down to the spine. The stop stubborn-tiles
iterations on a 1.7 mm violation took over ten minutes each, so the run was
stopped at 10:20 after 104 minutes.

Fixes
=====

- A hop now goes under the partitions when its straight line crosses any
  partition (``crosses`` in ``scan_stitch.tcl``, a line clipped to the box).
- Antenna repair after detailed routing stops after two rounds
  (``MAX_REPAIR_ANTENNAS_ITER_DRT``). In the second route rounds three to
  five began and ended with 5, 5 and 6 violations.
- The ECO stage moves the far repeater of any net that the route's report
  shows shorted with a partition under that partition, as a guard for what
  is left.

Rebuilt route
=============

``make route-top`` then rebuilt the top from synthesis in 78 minutes on 6
threads, 4 of them to global routing. Three scan hops now go under the
partitions::

    [INFO FLW-0984] Scan hop to u_bus_east.out_data\[6\]$_DFF_P_ runs under the partitions through 3 repeaters.
    [INFO FLW-0984] Scan hop to u_frame.frame_start\[0\]$_DFF_PN0_ runs under the partitions through 15 repeaters.
    [INFO FLW-0984] Scan hop to u_bus_west.out_data\[5\]$_DFF_P_ runs under the partitions through 5 repeaters.

Global routing ended with an overflow of 1,582, spread over Metal2 to
TopMetal1 with at most 5 horizontal and 18 vertical tracks short in any
cell. The congestion report puts all of it at the top of both bus strips,
within 200 um of the west and east die edges and between y = 1800 um and the
die's top edge, where the bus bits turn from the edge pins into the strips'
flops, hold buffers and the partitions' bus pins. The detailed router cleared
it in 27 iterations (0 violations). Two antenna rounds followed, with 23 nets
after the first and 6 after the second.

========================================  ============  ============
item (flow's reports)                     second route  third route
========================================  ============  ============
global route overflow                     865           1,582
router violations at the end              0             0
hold buffers after the tree               1,318         1,407
antenna nets left after repair            3             6
standard-cell area                        199,863 um²   201,066 um²
========================================  ============  ============

The congestion at the strips' tops has not been worked on. The sign-off run
of this layout and the ECO on it are recorded in ``runs/signoff_top.rst``
and ``runs/top_eco.rst``.
