===============================
Top sign-off on the fifth route
===============================

The fifth route (``top_fifth_route.rst``, commit 4c3bc97) was rebuilt from
synthesis to its ECO by ``make eco-top`` in 23 minutes on six threads. Its
netlist is identical to the trial's. ``signoff run signoff/pcl_top_eco.toml
-j 10 --record`` was then run whole on it, in both modes at the slow,
typical and fast corners, with the project's own checks (flat timing,
targets, scan shift) beside it. It ended after 63 minutes with::

    SIGNOFF PASS pcl_top_eco: 31 passed; not applicable: rebuilt, faults, record

As on the fourth route (``signoff_top_fourth.rst``), the top's runs leave
out the kit's extra DRC rules, which the tool prints on every run::

    PASS  drc          3 of 3 items passed, 3417 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Result
======

The tool's summary lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  bench        14 of 14 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  gatesim      20 of 20 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 124 s
    PASS  frozen       5 of 5 items passed, 197 s
    PASS  antenna      1 of 1 items passed, 364 s
    PASS  electrical   19 of 19 items passed, 463 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  grid         7 of 7 items passed, 563 s
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  lvs          12 of 12 items passed, 2230 s
    PASS  drc          3 of 3 items passed, 3417 s

Worst slacks from the run's figures (``runs/signoff.csv``):

=====  ===============  ==========  =========
mode   corner           setup       hold
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.952 ns   +0.284 ns
func   typ_1p20V_25C    +2.334 ns   +0.155 ns
func   fast_1p32V_m40C  +2.711 ns   +0.077 ns
shift  slow_1p08V_125C  +17.317 ns  +0.284 ns
shift  typ_1p20V_25C    +19.766 ns  +0.155 ns
shift  fast_1p32V_m40C  +21.141 ns  +0.077 ns
=====  ===============  ==========  =========

==========================  ==================  ==================
figure                      fourth route, ECO   fifth route, ECO
==========================  ==================  ==================
setup slack, slow corner    +0.834 ns           +0.952 ns
hold slack, fast corner     +0.075 ns           +0.077 ns
clock skew (tool)           0.463 ns            0.436 ns
standard-cell area          190,864 um²         190,543 um²
placed cells                10,071              10,060
static IR drop              0.065%              0.065%
DRC (without extra rules)   0                   0
verdict                     SIGNOFF PASS        SIGNOFF PASS
==========================  ==================  ==================

The project's own checks on the same build: flat timing meets every budget
at the fast corner and 39 of 40 pin groups at the slow one (bus outputs of
``u_lookup3``, -0.142 ns against 0), the top's register skew is 0.465 ns
(slow) and 0.170 ns (fast), and every scan chain shifts on the final
netlists (``make scan-shift-final``).

Routed top before the ECO
=========================

``signoff run signoff/pcl_top.toml -j 10 --record`` was run whole on the
same fifth route before its ECO, in 55 minutes. DRC (without the extra
rules) reports no marker and LVS passes. It ended with::

    SIGNOFF FAIL pcl_top (not signed off): 27 passed; failed: electrical; open: antenna, slack; not applicable: frozen, rebuilt, faults, record

The two open groups are the misses that the ECO mends, pending with the
fifth route's figures::

    fail nets: 1 nets break an antenna rule: scan_hop_3_net on Metal2 at scan_hop_4/A (ratio 468.53, at most 200.00)
    fail hold/func/fast_1p32V_m40C: -0.036677 ns (at least 0), u_resolve.action_word[21]$_DFF_P_/Q to u_resolve.action_info[0]$_DFF_P_/SCD; 4 of 5160 endpoints miss

The failure was the tool's request to remove the slew row, which no longer
fails on this route::

    FAIL  electrical   19 of 20 items passed, 372 s
            fail pending/slew/*/*: nothing fails under the pending row pcl_top:electrical:slew/*/*: remove the row

The row was removed and the antenna and hold rows were given the fifth
route's figures. A run of only those three groups on the mended list
(``--only antenna,electrical,slack``) then gave::

    OPEN  antenna      0 of 1 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 169 s
    OPEN  slack        40 of 42 items passed, 169 s

The whole run was then repeated on the mended list (53 minutes), again
with DRC and LVS clean::

    SIGNOFF OPEN pcl_top (not signed off): 28 passed; open: antenna, slack; not applicable: frozen, rebuilt, faults, record

What this run does not cover
============================

- The kit's extra DRC rules, as above.
- The partition is a black box. Its layout, DRC and LVS are judged in its
  own run, and its timing enters through its Liberty views. Flat timing is
  the project's own script.
- The partition's inputs carry no ``ANTENNAGATEAREA`` in its abstract, so
  nets into a partition are not checked for antennas here.
