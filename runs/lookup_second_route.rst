=======================
Partition second route
=======================

The first route of ``pcl_lookup`` left 49 bus bits with jogs on TopMetal1 at
their east pins, against a signal layer limit of Metal5. This record covers
the three runs of ``make final-views-lookup`` that followed, on 6 threads.

Bus bits off their tracks
=========================

The east pins of the bus lie 1.26 um apart, three Metal5 tracks, and every
bit has to stay on its own track across SRAM B, where Metal5 is the only free
layer. The output buffers sit three to a row at the column's east edge, with
their outputs at the same height in the row, so the router took each bit up
to Metal5 on whatever track was free beside its buffer and had to change
track later over the macro. From the first route's DEF::

    - pbw_out_ctrl[0] ( PIN pbw_out_ctrl[0] ) ( pbw_out_ctrl_0_buffer1210 X )
      + ROUTED Metal5 ( 879360 1184820 ) ( * 1185240 )
      NEW Metal5 ( 879360 1185240 ) ( 1656000 * )
      ...
      NEW TopMetal1 ( 1661300 1186000 ) ( 1668140 * )

The pin is on y = 1184.40 um, and the bit ran two tracks higher. We first
moved the TopMetal1 straps away from the column's edges, since each strap's
via stack blocks Metal5 tracks at every rail, and held the detailed router to
Metal5 (``flow/lookup/detail_route.tcl``). That run ended after 60 iterations
with 407 Metal5 shorts, all between ``pbw_out`` bits over SRAM B::

    [INFO DRT-0199]   Number of violations = 407.

The cause is the track choice at the column, not the straps. Each bus pin is
now a Metal5 shape from the die edge across its SRAM to the bus column
(784.48 um long), so the track of every bit is fixed by its pin and the
router only has to reach the pin's end inside the column.

Hold repair loop
================

The second run stopped in hold repair at global route, which looped for over
ten minutes on ``u_bus_stage.out_data[251]`` at +0.040 ns against the 0.05 ns
margin. ``bus_ports.tcl`` marks the net between each bus pin and its fixed
buffer as untouchable, so that no repair puts a cell over a macro. For the
inputs it had marked the net on the other side of the buffer, between buffer
and flop, so hold repair could not add a delay there::

    bterm net pbw_in_data[251] dont_touch 0
      out net net1121 dont_touch 1

The net is now taken from the port after the buffer is inserted. The long
input pins then broke the antenna rule at global route, and the repair could
not add a diode on a held net (ODB-0373), so each input pin gets an
``sg13g2_antennanp`` beside its buffer in ``bus_ports.tcl``.

Other changes
=============

- The scan ports that a chain end met directly (``scan_in[3]``,
  ``scan_out[0]``, ``scan_out[1]`` in the sign-off run) get a buffer beside
  the pin in ``scan_stitch.tcl``. All seven ports met a flop once stitched.
- Slew and load are repaired again after hold repair at global route, with a
  margin of 40%, for the SRAM C address pin that a hold cell drove at
  0.849 ns. The repair found 51 slew and 2 capacitance violations.

Result
======

=========================================  ===========  ===========
item (flow's reports)                      first route  this run
=========================================  ===========  ===========
router violations                          0            0
TopMetal1 signal wire                      224 um       0
setup worst slack, slow corner             +0.55 ns     +0.93 ns
hold worst slack                           +0.04 ns     +0.063 ns
hold buffers (tree + global route)         510 + 37     625 + 50
standard cells (fill excluded)             12,578       12,718
=========================================  ===========  ===========

The sign-off run of this layout is recorded in ``runs/runs.rst``.
