========================
Partition boundary route
========================

The partition on its second outline gained spare cells, a diode at every gate
that stands close to the antenna limit, and antenna figures in its abstract.
Its floorplan, constraints and RTL are those of release 1.1. Each route ran
``make route-lookup`` on 6 threads in ``build/lookup``, and the last one was
judged by ``signoff run signoff/pcl_lookup.toml -j 6 --record``.

Changes
=======

- Spare cells (``flow/common/spare_cells.tcl``, groups in
  ``flow/lookup/spare_groups.tcl``) are placed after the scan chains are
  stitched and before detailed placement. There are 14 groups, 12 full ones
  in the rows under B, the header pin rows and the middle channel, and two
  small ones in B's column outside its 20 um keep-out. They take 2,025 um²,
  1.06% of the 191,016 um² of standard cells at placement.
- In release 1.1 the project's check on the assembled layout found two
  gates inside SRAM B at an antenna ratio of 204.6 (Metal4), on
  ``A_DIN[19]``. The router's checker had the same net at 194.38. The
  SRAM's LEF gives each pin its own metal (``ANTENNAPARTIALMETALAREA 1.794
  LAYER Metal2`` on a gate of 0.20085 um²), about 9 points of ratio that the
  router's checker leaves out. After the router's own repair,
  ``flow/common/antenna_margin.tcl`` now puts a diode beside every gate above
  90% of a cumulative limit and routes those nets again.
- ``flow/views/antenna_lef.py`` writes the antenna figures of each signal pin
  into the abstract of the routed partition (see below).

Routes
======

The first route finished, but sign-off failed routing and LVS on six opens,
one for each margin diode::

    fail opens: 6 of 13491 signal nets open: net5590 (margin_diode_3/A on Metal1 at 851.065 625.605 um
    does not reach place4808/A), ...

The diodes were joined to nets that already had their detailed wires, and
the detailed router took those nets as routed. The margin step now starts
an incremental global route before its edits, removes the wire of each
diode's net and ends the incremental route before the second detailed route.

The second route then stopped at that detailed route::

    [ERROR DRT-0155] Guide in net pbw_out_ctrl[0] uses layer TopMetal1 (12) that is outside the allowed
    routing range [Metal2 (4), Metal5 (10)] with via access on [Metal1 (2)].

The incremental global route had written new guides, TopMetal1 ones among
them, which ``flow/lookup/detail_route.tcl`` removes before detailed
routing. The margin step now runs the level's own pre-detailed-route step
again (268 TopMetal1 guides removed). The third route finished with no
violation in 13 min 22 s, 11 min 9 s of it in the detailed route stage::

    [INFO FLW-0932] Antenna margin: place4808/A on net5590 at 195.29 of 200.00.
    [INFO FLW-0936] Antenna margin: 6 diodes added.
    [INFO DRT-0199]   Number of violations = 0.

The six gates were a clock-gate enable, two hold buffers, a placement
buffer and two input buffers, between 183.40 and 195.29. No SRAM pin was
among them on this route.

Pin route trial
===============

``make pin-route-trial-lookup`` ran again on the clocked database with the
spares (``4_cts.odb``, SHA-256 129d9bc968ab2f7e), so that B's nets met the
column's small groups at the final width::

    [INFO FLW-0981] Pin route trial: 1208 nets of B and the ports kept.
    [INFO FLW-0982] Pin route trial: 0 violations.

The trial first stopped on a spare buffer (ODB-0370, a net of a
``dont_touch`` cell cannot be removed), so it now clears ``dont_touch`` in
its own session, whose database is never written.

Sign-off
========

::

    PASS  antenna      1 of 1 items passed, 36 s
    PASS  slack        39 of 39 items passed, 85 s
    PASS  routing      6 of 6 items passed, 291 s
    PASS  lvs          10 of 10 items passed, 343 s
    PASS  drc          3 of 3 items passed, 530 s
    SIGNOFF PASS pcl_lookup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``hdr_first`` to the enable of
``u_key_builder.g_group[0].u_gate`` at the slow corner, as before. The worst
hold path is ``u_key_builder.g_group[5].bytes_q[62]`` to the scan input of
``u_key_builder.hdr_ready`` at the fast corner.

========================  ===========  ===========
figure                    release 1.1  this route
========================  ===========  ===========
setup slack, slow         +0.158 ns    +0.106 ns
hold slack, worst corner  +0.019 ns    +0.021 ns
IR drop                   0.061%       0.059%
power                     12.72 mW     12.76 mW
standard-cell area        242,883 um²  245,194 um²
clock skew                0.255 ns     0.221 ns
placed cells              13,354       13,512
========================  ===========  ===========

Most of the extra 2,311 um² of cell area are the spare groups (2,025 um²).

Antenna figures of the abstract
===============================

``make final-views-lookup`` wrote 9,158 antenna statements for 856 signal
pins into ``build/lookup/final-views/pcl_lookup.lef``. Each gate area and
each diffusion goes on the highest layer of its path through the routed wire
from the pin, under ``OXIDE1``, and the pin's own metal and cuts go by
layer. Lines of its report (``pcl_lookup_antenna.txt``)::

    pin frame_start input on Metal4, net frame_start
        frame_start_diode/A sg13g2_antennanp input gate 0.0000 diffusion 2.0154 joins Metal4
        input1506/A sg13g2_buf_1 input gate 0.1807 diffusion 0.0000 joins Metal4
    pin clk input on Metal4, net clk
        clk_diode/A sg13g2_antennanp input gate 0.0000 diffusion 2.0154 joins Metal5
        delaybuf_29_clk/A sg13g2_buf_16 input gate 1.4508 diffusion 0.0000 joins Metal4
        clkbuf_0_clk/A sg13g2_buf_16 input gate 1.4508 diffusion 0.0000 joins Metal5
    pin pbw_out_data[0] output on Metal5, net pbw_out_data[0]
        pbw_out_data_0_buffer1242/X sg13g2_buf_2 output gate 0.0000 diffusion 0.7068 joins Metal5

The ``clk`` pin's diode is joined through Metal5, so the abstract gives that
pin a gate of 1.4508 um² at Metal4 with no diffusion below Metal5. It is the
one input of the partition whose gate behind the pin has no diode at the
pin's layer. No output of the partition has a driver that joins above the
pin's layer. Such a pin is shown for the top in its own run record.

Not checked here
================

- The crossing antenna check on the assembled top layout, flat timing and
  the routed utilization are judged on the top's build.
- The tool did not check density (its note).
