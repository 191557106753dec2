==========================
Top sign-off after the ECO
==========================

``signoff run signoff/pcl_top_eco.toml -j 10`` was started whole on the
layout of the second ECO (``top_eco_second.rst``, commit e6d52e1), in both
modes and at the slow, typical and fast corners. Two trial routes and part
of a partition sign-off run shared the other cores with it. Every check but
DRC reported, LVS included, within 42 minutes. DRC had not finished when
the first part of this record was written (see below).

A second whole run, started with ``--record`` on the same layout, had the
machine nearly to itself: trial builds of the fourth route ran beside it
on six threads (``top_fourth_route.rst``). Every check but DRC passed, the
two removed pending rows included, within 33 minutes::

    PASS  antenna      1 of 1 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 364 s
    PASS  slack        42 of 42 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 515 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  lvs          12 of 12 items passed, 1977 s

Its DRC did not finish either, so the run gave no verdict and
``runs/signoff.csv`` has no row for the top.

Result
======

The tool's summary lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  rtl          6 of 6 items passed, 38 s
    PASS  bench        14 of 14 items passed, 63 s
    PASS  gatesim      20 of 20 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  crossings    5 of 5 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 111 s
    FAIL  antenna      1 of 2 items passed, 326 s
    PASS  frozen       5 of 5 items passed, 328 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  placement    3 of 3 items passed, 427 s
    FAIL  electrical   19 of 20 items passed, 429 s
    PASS  slack        42 of 42 items passed, 429 s
    PASS  corners      12 of 12 items passed, 442 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  clocks       16 of 16 items passed, 616 s
    PASS  constrained  19 of 19 items passed, 617 s
    PASS  exceptions   3 of 3 items passed, 617 s
    PASS  sdc          21 of 21 items passed, 620 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  macros       15 of 15 items passed, 914 s
    PASS  ir           2 of 2 items passed, 1156 s
    PASS  lvs          12 of 12 items passed, 2512 s

Every timing, electrical, antenna, clock, power-grid, IR-drop and LVS check
passes. The two failures are the tool's request to remove the pending rows
of the misses that the ECO mended::

    FAIL  antenna      1 of 2 items passed, 326 s
            fail pending/nets: nothing fails under the pending row pcl_top_eco:antenna:nets: remove the row
    FAIL  electrical   19 of 20 items passed, 429 s
            fail pending/slew/*/*: nothing fails under the pending row pcl_top_eco:electrical:slew/*/*: remove the row

Both rows were removed from ``signoff/pending``.

DRC
===

In the first run the deck's rule files ran from 15:09 on the merged layout
(241 MB). Seven of them reported, each with no marker: ``front``, ``back``,
``wells`` and ``extra1``, ``extra2``, ``extra3``, ``extra5``. ``extra0`` (179
rules, NWell and others) and ``extra4`` (the latch-up rules ``LU.c`` and
``LU.c1``) were still running after four hours, flat on one thread each,
when the work was landed.

In the second run the deck started at 19:50. The same seven files again
reported no marker, the last (``back``) at 21:00. ``extra0`` and ``extra4``
ran from 19:51, flat on one thread each, with 6.2 and 2.7 GB that did not
grow after the first hour, and were stopped unfinished after five hours to
land the work. On the partition the same two files take 14 and 21 minutes.
No DRC verdict exists for the top's layout, and no result of the extra rules
on it.

The worst slacks, from the run's timing tables:

=====  ===============  ====================  =========
mode   corner           setup                 hold
=====  ===============  ====================  =========
func   slow_1p08V_125C  +0.938 ns             +0.287 ns
func   typ_1p20V_25C    +2.199 ns             +0.150 ns
func   fast_1p32V_m40C  +2.638 ns             +0.074 ns
shift  slow_1p08V_125C  +17.618 ns +0.287 ns
shift  typ_1p20V_25C    +19.930 ns +0.150 ns
shift  fast_1p32V_m40C  +21.253 ns +0.074 ns
=====  ===============  ====================  =========

===========================================  ==============  ==============
figure                                       first ECO       second ECO
===========================================  ==============  ==============
setup slack, slow corner                     +0.846 ns       +0.938 ns
hold slack, fast corner                      +0.075 ns       +0.074 ns
antenna nets                                 11              0
pins over the slew limit                     2               0
IR drop and LVS                              not run         pass
===========================================  ==============  ==============

What this run does not cover
============================

- The partition is a black box here. Its layout, DRC and LVS are judged in
  its own run (``signoff_lookup.rst``), and its timing enters through its
  Liberty views, not flat. Flat timing is the project's own script
  (``make flat-timing``).
- The tool notes that the partition's inputs carry no ``ANTENNAGATEAREA`` in
  its abstract, so nets into a partition are not checked for antennas here.
  The route places a diode beside each partition input for them
  (``flow/top/antenna.tcl``). The stricter run of the kit's antenna deck on
  the merged GDS has not been made.
- The project's own checks on this layout are recorded in the README's table
  (flat timing, targets, scan shift, four-state simulation).
