=============================
Sign-off on the sixth route
=============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was started on commit
d07c62d, with the partition's fourth route and the top's sixth route built
(``top_sixth_route.rst``). Comments in ``flow/top/cts.tcl`` had changed since
the build, so make ran the top again from its clock tree stage through the
ECO. Flat timing on the result is identical to the earlier build's, line for
line.

The run was stopped after 3 hours 20 minutes, inside the DRC of the routed
top before its ECO, and the top after its ECO was then run without DRC. The
figures of the runs were recorded for the partition only. The
project's own checks were run on the same build beside it.

Partition
=========

::

    SIGNOFF PASS pcl_lookup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1652 s

The die-area goal of the locked limits passes (2,273,080 um² against at
most 2,273,100 um²). Setup +0.358 ns at the slow corner, hold +0.023 ns at
the fast corner, IR drop 0.105%, 13,021 cells, 234,907 um² of cells.

Top before its ECO
==================

Every check but DRC ended. Only slack is open, with the hold miss that the
ECO mends on the pending list::

    OPEN  slack        40 of 42 items passed, 747 s
            fail hold/func/fast_1p32V_m40C: -0.006572 ns (at least 0), u_resolve.action_info[13]$_DFF_P_/Q to u_resolve.res_tag[8]$_DFF_PN0_/D; 9 of 5160 endpoints miss, by 0.03727 ns in all [open: ...]
    PASS  antenna      1 of 1 items passed, 217 s
    PASS  ir           2 of 2 items passed, 1529 s
    PASS  lvs          12 of 12 items passed, 2064 s
    PASS  goals        1 of 1 items passed, 0 s

In DRC, the main rule files (front, back, wells) and four of the six extra
rule files (extra1, extra2, extra3, extra5) reported no marker. extra0 and
extra4 ran flat on one thread for 2 hours 13 minutes without finishing, and
the run was stopped there::

    klayout -b -r .../drc/extra0.drc ... -rd threads=1 -rd run_mode=flat

The top's configuration sets ``decks.extra_rules = false``, which the tool
honours only above 10,000 cells. The sixth route has 8,951 cells, since the
1,300 diodes that the fifth route put beside partition inputs at the top are
now inside the partitions, so the tool ran the extra rules. On the third
route the same two files had not finished after four and five hours.

Top after its ECO
=================

``signoff run signoff/pcl_top_eco.toml --only ...`` with every check but
``drc`` and ``record`` ran on ten jobs in 28 minutes::

    SIGNOFF PARTIAL pcl_top_eco (not signed off): 30 passed; not applicable: rebuilt, faults; not run: drc, record
    PASS  frozen       5 of 5 items passed, 314 s
    PASS  slack        42 of 42 items passed, 428 s
    PASS  antenna      1 of 1 items passed, 436 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  lvs          12 of 12 items passed, 1599 s
    PASS  goals        5 of 5 items passed, 0 s

A run of ``drc`` alone was started beside it and stopped after 20 minutes,
before any rule file had run, since the two extra rule files would not
finish within the session.

=====  ===============  ==========  =========
mode   corner           setup       hold
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.871 ns   +0.238 ns
func   typ_1p20V_25C    +2.338 ns   +0.148 ns
func   fast_1p32V_m40C  +2.715 ns   +0.077 ns
shift  slow_1p08V_125C  +17.753 ns  +0.238 ns
shift  typ_1p20V_25C    +19.986 ns  +0.148 ns
shift  fast_1p32V_m40C  +21.197 ns  +0.077 ns
=====  ===============  ==========  =========

==========================  ==================  ==================
figure                      fifth route, ECO    sixth route, ECO
==========================  ==================  ==================
setup slack, slow corner    +0.952 ns           +0.871 ns
hold slack, fast corner     +0.077 ns           +0.077 ns
clock skew (tool)           0.436 ns            0.372 ns
standard-cell area          190,543 um²         186,470 um²
placed cells                10,060              8,977
static IR drop              0.065%              0.039%
DRC                         0 (without extra    not run
                            rules)
verdict                     SIGNOFF PASS        PARTIAL, DRC open
==========================  ==================  ==================

Own checks
==========

On the same build:

- ``make flat-timing``: PASS at both corners, 40 of 40 pin groups each.
- ``make scan-shift-final``: every chain shifts on the final netlists, 4 of
  441 flops in the partition, 4 of 1,764 through the partitions, and 968 and
  468 at the top.
- ``make targets``: every item passes but ``lookup_utilization`` (32.2%,
  pending). Top register skew 0.433 ns (slow) and 0.178 ns (fast).
- ``top_crossing_antenna``::

      PASS  top_crossing_antenna  0 over, 2 standing up to 220 (transistor gates, 39 rules, top cell pcl_top)
            standing: Ant.b_Metal4 in pcl_lookup, ratio 200.6, gate polygon: (780.06,665.88;...)
            standing: Ant.b_Metal4 in pcl_lookup, ratio 200.6, gate polygon: (780.06,667.75;...)

  Both are the two transistor gates of one reset fanout buffer inside the
  partition (``place5268``, net ``net5413``), not a net across the edge. The
  check took 26 minutes on four threads.
- ``make xcheck``: no control output unknown after reset. The negative runs
  (``make flat-timing-negative targets-negative``) fail on every planted
  fault, the antenna sample among them.

Open
====

- The top's DRC is not complete: the kit's extra rule files extra0 and
  extra4 have not finished on the top in any run. The top is therefore not
  signed off.
