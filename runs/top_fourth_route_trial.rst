=======================
Top fourth route, trial
=======================

A trial of one change to the top's clock estimate, run while the ECO's
sign-off run had the rest of the machine. It used a copy of ``flow/top`` in
``build/explore`` and the committed ``flow/top/eco.tcl`` after it, and is
not in the flow yet. Nothing else differs from the third route.

Cause
=====

At the tree stage the third route put the top's registers on ``clk`` at a
mean of 5.096 ns and the partition clock pins within 0.19 ns of each other
(placement estimate, slow corner). Extracted, the top's registers came to a
mean of 4.60 ns, and the four partitions' register means to 3.87, 4.21, 4.42
and 3.94 ns (``make flat-timing``). The tree was balanced on the platform's
clock wire of 2.49 ohm/um, which is Metal2's resistance. A parse of the
routed DEF gave the top's clock wiring as 61% Metal3, 33% Metal2 and 5%
Metal4 (80 mm in all).

Change
======

The trial gave the flow a parasitics file (``LAYER_PARASITICS_FILE``) that
sources the platform's figures and then sets ``set_wire_rc -clock -layer
Metal3``, so that the tree, the strip chains and every repair before global
routing use Metal3's figures for clock nets.

Results
=======

=================================================  ===========  ===========
figure                                             third route  trial
=================================================  ===========  ===========
synthesis to GDS, 6 threads                        78 min       17.6 min
hold buffers from the repair after the tree 1,407  563
global route overflow                              1,582        0
detailed route, antenna nets left                  6            1
standard-cell area after the ECO                   201,456 um²  187,749 um²
ECO: cells changed, nets routed again              27, 57       86, 168
top register skew, slow (after the ECO)            1.328 ns     1.157 ns
top register skew, fast (after the ECO)            0.622 ns     0.579 ns
flat hold, slow                                    +0.104 ns    -0.081 ns
flat hold, fast                                    -0.017 ns    -0.035 ns
flat pin groups within budget, slow                39 of 40     39 of 40
=================================================  ===========  ===========

The congestion at the tops of the bus strips came from the hold buffers,
and it is gone. The clock misses are not. At the tree stage the strip
chains matched their targets (west 4.870 against 4.841 ns, east 4.724
against 5.080 ns), but extracted the strips' registers came to 4.28 and
4.26 ns, against 4.85 to 4.95 ns for the spine's. The chains of twelve
``sg13g2_buf_16`` repeaters are about 0.5 ns faster than estimated, although
they are routed on Metal3 as estimated.

The flat misses move to the east end. With fewer hold buffers, the bus from
``u_lookup3`` into the east strip misses hold flat (-0.081 ns slow,
``u_lookup3/u_bus_stage.ctrl_q[15]`` to ``u_bus_east.ctrl_q[15]``), which
the ECO, timing the partition by its Liberty views, had as met with its
0.08 ns margin. ``u_lookup1``'s bus inputs, the third route's miss, now pass
(+0.025 ns against -0.2 ns).

Why the ECO missed it
=====================

The same hold path, timed flat and at the top with the partition's views
(slow corner, both from this trial's ECO database and extraction), with the
clock tree to the partition pin shortened::

    flat
       2.048 ^ wire5474/X (sg13g2_buf_16)
       3.485 ^ u_lookup3/u_bus_stage.ctrl_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       3.833 v u_lookup3/u_bus_stage.ctrl_q[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       3.984 v u_lookup3/pbw_out_ctrl_15_buffer1216/X (sg13g2_buf_2)
       3.985   data arrival time

    views
       2.049 ^ wire5474/X (sg13g2_buf_16)
       2.142 ^ u_lookup3/clk (pcl_lookup)
       4.143 v u_lookup3/pbw_out_ctrl[15] (pcl_lookup)
       4.144   data arrival time

The view's arc from ``clk`` to ``pbw_out_ctrl[15]`` is 2.002 ns, and the
partition itself gets there in 1.84 ns. A Liberty view carries one table for
each arc, and the partition's views give the late figure, so every hold
check at the top on a path that starts in a partition reads up to 0.16 ns
too much slack. The east strip's flop sits beside the partition pin and has
no hold buffer in this trial. In the third route 1,407 hold buffers covered
the gap.

Second trial, both levels
=========================

A second trial rebuilt both levels in a separate checkout with the Metal3
clock estimate and four more changes: a chain bias of 0.035 ns a repeater in
the strip matching, an early derate of 0.87 on the partition's views in the
top's constraints (for the gap above), a partition hold margin of 0.10 ns in
place of 0.05, and the partition's clock pin given a 0.25 ns input
transition in place of a driving cell. It was stopped at each level once
the figures below were in, and none of it is kept:

- The partition's sign-off run failed its constraint check on the clock
  pin (``fail driver/func: clk: no set_driving_cell for both edges, min and
  max``). Its slack tables gave setup +0.085 ns at the slow corner (third
  route +0.418 ns) and hold +0.008 ns at the fast corner (+0.007 ns), with
  1,156 hold buffers (912).
- At the top's tree stage the strips were matched 0.45 ns later than before
  (west 5.277 ns against a target of 4.830 ns less the bias). The repair
  after the tree then put in 1,176 hold buffers, and global routing
  overflowed by 1,260 again. The detailed route was stopped at 976
  violations after four passes.

So clocking the strips later costs hold buffers on the bus from the
partitions into the strips, and the congestion comes back with them. The
partition's clock pin keeps its driving cell, as sign-off requires.

Next
====

The next route takes the Metal3 estimate. The skew between strips and spine
is better closed by bringing the spine and the partitions earlier than by
clocking the strips later. It also needs hold repair at the top that allows
for the views' late output arcs, sized from flat timing (about 8% on a
2.0 ns arc). The partition's own hold
miss in flat timing at the fast corner (-0.017 ns inside ``u_lookup1`` in the
third route) was not mended in the second trial, which changed the repair
margin and the clock pin's transition together, so neither is judged alone
yet.
