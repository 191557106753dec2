=====================
Partition third route
=====================

This run built ``pcl_lookup`` again on the budgets revised from the first
flat timing (``doc/budgets.rst``, Revision). ``make route-lookup
final-views-lookup`` took 8 min 32 s on 6 threads, from synthesis to the
three timing views. The only other change to the partition's scripts was that
the scan port buffers moved into the shared scan procedures, with the same
result (the same six ports got a buffer, FLW-0935).

Result
======

Sign-off ran whole on the new layout. All 28 checks that judge the design
passed, and the record check failed only because the main figures moved by
more than 2% from ``runs/signoff.csv``. The second whole run, with
``--record``, renewed the file and gave (27 minutes on 3 threads)::

    SIGNOFF FAIL pcl_lookup (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pcl_lookup: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================  ============  ============
figure                            second route  third route
================================  ============  ============
setup slack, slow corner          +1.103 ns     +0.418 ns
hold slack, fast corner           +0.044 ns     +0.007 ns
clock skew / port skew            0.143 ns      0.222 / 0.141 ns
                                  / 0.077 ns
clock-pin slew, typical           44 ps         35 ps
static IR drop (limit 2.0%)       0.115%        0.109%
standard-cell area                232,024 um²   233,927 um²
================================  ============  ============

The setup slack fell because the header inputs now start 2.0 ns later. The
worst path runs from ``hdr_valid`` through four gates into the enable of
``u_key_builder.g_group[1].u_gate``, and its last gate, an ``sg13g2_nor3_1``,
drives 83 fF with a 1.63 ns slew. Repair left it, since the path meets
timing. The hold slack of 7 ps is at the fast corner in ``func``, against the
flow's repair margin of 0.05 ns on placement and route estimates. The early
budgets made the flow's hold repair delay the result outputs and the header
and bus inputs.

Not checked in this record: flat timing on this partition. It needs the
top routed on the new views, which is the top's third route.
