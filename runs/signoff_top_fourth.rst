==================================
Top sign-off on the fourth route
==================================

``signoff run signoff/pcl_top_eco.toml -j 10 --record`` was run whole on the
fourth route after its ECO (``top_fourth_route.rst``, flow of commit
76b4c20, built by ``make eco-top``), in both modes at the slow, typical and
fast corners. Trial builds of the top shared the machine on six threads. It
ended in 63 minutes with the verdict::

    SIGNOFF PASS pcl_top_eco: 31 passed; not applicable: rebuilt, faults, record

DRC without the extra rules
===========================

In the two runs on the third route the deck's rule files ``extra0`` (179
rules) and ``extra4`` (the latch-up rules) ran flat on one thread and were
stopped unfinished after four and five hours (``signoff_top_eco.rst``). The
layout that the tool checks has the partitions and the standard cells
flattened into ``pcl_top`` (241 MB, 49 cells), where the Metal1 rails of a
row merge into polygons of up to 4,392 points. The tool offers
``decks.extra_rules = false`` for a design of over 10,000 cells, as its
release bar runs it, and prints a note on every run that uses it. The top's
common configuration now sets it::

    PASS  drc          3 of 3 items passed, 3204 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The main rule files (``front``, ``back``, ``wells``) report no marker on
the fourth route. The extra rules are therefore unchecked on the top. They
pass on the partition's own layout (``signoff_lookup.rst``), and on the
third route's top layout ``extra1``, ``extra2``, ``extra3`` and ``extra5``
reported no marker before those runs were stopped.

Result
======

The tool's summary lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 21 s
    PASS  bench        14 of 14 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  gatesim      20 of 20 items passed, 51 s
    PASS  crossings    5 of 5 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  frozen       5 of 5 items passed, 146 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  electrical   19 of 19 items passed, 389 s
    PASS  slack        42 of 42 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 628 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  lvs          12 of 12 items passed, 2069 s
    PASS  drc          3 of 3 items passed, 3204 s

Worst slacks from the run's figures (``runs/signoff.csv``):

=====  ===============  ==========  =========
mode   corner           setup       hold
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.834 ns   +0.278 ns
func   typ_1p20V_25C    +2.339 ns   +0.156 ns
func   fast_1p32V_m40C  +2.714 ns   +0.075 ns
shift  slow_1p08V_125C  +17.129 ns  +0.278 ns
shift  typ_1p20V_25C    +19.656 ns  +0.156 ns
shift  fast_1p32V_m40C  +21.075 ns  +0.075 ns
=====  ===============  ==========  =========

==========================  ==================  ==================
figure                      third route, ECO    fourth route, ECO
==========================  ==================  ==================
setup slack, slow corner    +0.938 ns           +0.834 ns
hold slack, fast corner     +0.074 ns           +0.075 ns
clock skew (tool)           n/a                 0.463 ns
standard-cell area          201,456 um²         190,864 um²
static IR drop              pass                0.065%
DRC                         7 of 9 files, 0     0, extra rules left out
verdict                     none (DRC open)     SIGNOFF PASS
==========================  ==================  ==================

What this run does not cover
============================

- The kit's extra DRC rules, as above.
- The partition is a black box. Its layout, DRC and LVS are judged in its
  own run, and its timing enters through its Liberty views. Flat timing is
  the project's own script, and on this route it misses two early budget
  bounds (``top_fourth_route.rst``), which sign-off does not judge.
- The partition's inputs carry no ``ANTENNAGATEAREA`` in its abstract, so
  nets into a partition are not checked for antennas here.
