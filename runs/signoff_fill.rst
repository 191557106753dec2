====================================
Sign-off with the wide filler cells
====================================

The top's DRC had never finished. With fewer than 10,000 cells the top gets
the kit's extra rule files, and two of them (extra0 with 179 rules and
extra4 with the latch-up rules) run flat on one thread. On the first build
of the sixth route they were stopped after 2 hours 13 minutes.

Cause
=====

Both flows filled their rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2``
only, since the platform's wider fill, the decap cells, breaks Metal1 rules.
Every ``sg13g2_fill_2`` carries an Activ tie with eight contacts. The
flattened top that the DRC reads held 1,335,459 of them, against 8,951 logic
cells at the top and 13,021 in each partition::

    sg13g2_fill_2   1335459   Cont 16, Activ 6, pSD 4 per instance
    sg13g2_fill_1      3955
    sg13g2_buf_1       1777

The kit also has ``sg13g2_fill_4`` and ``sg13g2_fill_8``, with the same
rails and ties over two and four times the width and no more shapes than
``sg13g2_fill_2`` (``sg13g2_fill_8`` has 16 contacts, ``sg13g2_fill_2`` 8).

Fix
===

``FILL_CELLS`` lists ``sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2
sg13g2_fill_1`` in both flows (commit 1acfe41), so the filler placement
takes the wide ones first. The rest of the flow is unchanged, and the
rebuild from synthesis gave netlists identical to the first build of the
sixth route (same SHA-1 for both ``6_final.v``).

==========================  =============  =============
figure                      narrow fill    wide fill
==========================  =============  =============
partition fill cells        135,622        40,602
top fill cells              1,339,287      341,571
top GDS                     137 MB         64 MB
layout read by DRC          233 MB         192 MB
extra2 on the top           14 min         4 min
crossing antenna check      26 min         12 min
==========================  =============  =============

Partition
=========

``signoff run signoff/pcl_lookup.toml --release -j 4`` on the rebuilt
partition::

    SIGNOFF PASS pcl_lookup: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.358 ns, hold +0.023 ns, IR drop 0.106%, 13,021 cells, 234,907 um²,
as on the first build. The run went to ``build/signoff/pcl_lookup``, where
the top's LVS finds it. A first run of the top, started while the
partition's run was still in another folder, stopped its LVS with::

    error inside/pcl_lookup: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

since the partition's GDS had changed. It was stopped and run again.

Top
===

``signoff run signoff/pcl_top.toml -j 8 --record`` on the top after its
ECO ran in 1 hour 33 minutes. DRC started 20 minutes in, and its last rule
file ended 93 minutes after the start::

    SIGNOFF PASS pcl_top: 31 passed; not applicable: rebuilt, faults, record
    PASS  lvs          12 of 12 items passed, 1453 s
            note: black boxes, not checked inside: pcl_lookup (passed in /var/cache/pcl-build/signoff/pcl_lookup/report.json)
    PASS  drc          3 of 3 items passed, 5571 s
    PASS  goals        5 of 5 items passed, 0 s

Every rule file of the kit's deck finished with no marker, the extra ones
included. The rule files ran side by side from 14:10, and the last two ended
at 14:52 (extra0) and 15:23 (extra4)::

    front, back, wells   0 markers
    extra0 .. extra5     0 markers

Every other figure is the first build's: setup +0.871 ns (slow), hold
+0.077 ns (fast), IR drop 0.039%, 8,977 cells, 186,470 um², clock skew
0.372 ns. The run wrote its figures to ``runs/signoff.csv``. The top's
``[decks] extra_rules = false`` had no effect under 10,000 cells and is
removed, so that the extra rules run on the top whatever its cell count.

A stand-in had been prepared in case the extra rules did not finish: the
kit's whole extra deck (``sg13g2_maximal.drc``) in KLayout's hierarchical
mode. On one partition it found no marker in 55 minutes. On the top it had
not finished after 86 minutes when the sign-off run passed, and it was
stopped. It is not part of the project's checks.

Own checks
==========

On the same build (commit 1acfe41):

- ``make views``: 22 files with their manifest in 76 s.
- ``make flat-timing``, now with each corner's parasitics from
  ``make views``: PASS at both corners, 40 of 40 pin groups each, setup
  +0.828 ns and hold +0.153 ns slow, hold +0.015 ns fast. With the one
  nominal extraction of the earlier runs the same netlists gave +0.998,
  +0.137 and +0.018 ns.
- ``make scan-shift-final``: every chain shifts on the final netlists.
- ``make targets``: every item but ``lookup_utilization`` (32.2%, pending)
  passes, with figures equal to the first build's. ``top_crossing_antenna``
  finds 0 gates over and the same 2 gates at 200.6 inside the partition.
- ``make xcheck`` passes, and the negative runs fail on every planted fault.

Whole run
=========

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` then ran whole on
commit dd25c95, on the same build, in 116 minutes. Make rebuilt only the
top's trial placement, which the floorplan check reads::

    SIGNOFF PASS pcl_lookup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcl_top: 31 passed; not applicable: rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 5276 s
    views: 22 files in build/views, commit cf3abea
    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed
    targets FAIL: 18 passed, 1 failed, 8 not limited by the SDC
    make: *** [Makefile:59: signoff] Error 1

The one failure is ``lookup_utilization`` (32.2%), the miss on the pending
list, so the target fails on it as it must. The scan shift, the four-state
simulation and every negative run passed. The recorded figures equal those
already in ``runs/signoff.csv``.
