==========================
Partition sign-off, second
==========================

Two whole runs of ``signoff run signoff/pcl_lookup.toml -j 6`` were made on
the layout of the partition's second route (``runs/lookup_second_route.rst``),
in both modes and at the slow, typical and fast corners.

The first, with ``--record``, took 29 minutes, most of it in the DRC deck
(1,740 s). Every check of the layout passed. It failed only on the pending
rows that the second route had closed, which the tool asks to remove::

    FAIL  electrical   19 of 24 items passed, 244 s
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  routing      6 of 7 items passed, 360 s
            fail pending/top_layer: nothing fails under the pending row pcl_lookup:routing:top_layer: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pcl_lookup (not signed off): 26 passed; failed: routing, electrical, record

With the rows removed and the record written, the second run gave::

    PASS  drc          3 of 3 items passed, 1890 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcl_lookup: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

================================  ==============  ==============
figure                            first route     second route
================================  ==============  ==============
verdict                           FAIL (3 open)   PASS
setup slack, slow corner          +1.111 ns       +1.103 ns
hold slack, fast corner           +0.040 ns       +0.044 ns
clock skew / port skew            n/a             0.143 / 0.077 ns
clock-pin slew, typical           n/a             44 ps
static IR drop (limit 2.0%)       0.096%          0.115%
DRC markers                       0               0
TopMetal1 signal wire             224 um          0
standard-cell area                229,705 um²     232,024 um²
================================  ==============  ==============

The IR figure is for the partition fed at its own TopMetal1 pins. Its share
at the top is in the top's run. The flow and our own checks on this layout
(utilization 31.8%, clock insertion 1.83 ns and skew 0.15 ns at the slow
corner) are in ``runs/signoff_top.rst``.
