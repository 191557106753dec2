==================
Top boundary route
==================

The top was built again on the partition's boundary route
(``runs/lookup_boundary_route.rst``) with ``make eco-top`` on 6 threads. Its
floorplan, constraints and RTL are those of release 1.1. The flow now puts a
diode beside each of the 975 input pins before global route, places 28 spare
groups after global placement, reads the partition's abstract with antenna
figures, and repairs hold after the clock tree and in the ECO with the
partitions' early views as minimum libraries, in place of the 0.88 scale on
their early delays.

Floorplan and clock tree
========================

::

    [INFO FLW-1103] Spare cells: 28 groups, 3244.1 um2 (2.55%), report in build/top-final/spare_cells.txt.
    [INFO FLW-0987] u_lookup0 clock pin: 1.872 ns with its driver, 2.073 ns after 2 delay buffers, 3.986 ns with the view's insertion delay, target 3.981 ns.
    [INFO RSZ-0046] Found 458 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 596 hold buffers.
    [INFO FLW-0995] Antenna diodes: 385 at gates driven by a partition.
    [INFO FLW-0958] Input pin diodes: 975 of 975 pins, the farthest diode 88.21 um from pbw_in_data[60].

The pin diodes of the south row lie 13 to 15 um from their pins. Those of
the 288 west bus pins lie up to 88.21 um away, since the strip's rows beside
the pins are full of the bus stage.

First route
===========

The first route was stopped in its detailed route. After 64 iterations ten
shorts stayed, all on one net, which ran Metal5 upright across the final
table's supply straps::

    violation type: Short
        srcs: net:VDD net:net3898
        bbox = (3423.6400, 542.4700) - (3423.8400, 544.9700) on Layer Metal5

``net3898`` runs from a buffer north of the final table (y 688 um) to one in
the channel between the tables (y 427 um). Its global route crossed the table
on TopMetal1 and dropped to Metal4 in the routing cell from 468.0 to
475.2 um, which the table's south edge (468.72 um) cuts 0.72 um from its
bottom. The detailed router found no room there for the vias. The tables'
edges fall inside such cells at both tables, so ``flow/top/sram_edges.tcl``
now takes away the capacity of Metal2 to Metal4 in the cell rows that a
table's edge crosses, before global routing and in the ECO. A global route
with the setting dropped the same net at 432.0 um, in the open channel, with
no overflow and the same total wire length within 0.03%.

Second route and ECO
====================

The second route's first detailed route ended with 12 violations, TopMetal1
spacing between three nets in one gap between the supply straps over the
final table. The router's antenna repair then added 4 diodes and routed its
nets again. That repair runs its own global route, without the table edge
setting, and ``net3898`` returned to its old drop. The route stage ended
with 17 violations, 12 of them shorts to ``VDD`` and ``VSS`` on that net
(48 min 23 s for the route stage, 54 min 47 s from synthesis).

The ECO (``flow/top/eco.tcl``) now routes again every signal net of the
route's violation report, with the table edge setting in force::

    [INFO FLW-0962] ECO: 6 nets of the route's violation report to route again.
    [INFO FLW-0991] ECO: 56 new or changed cells, 111 nets to route again.

Its hold repair inserted 44 hold buffers in the functional mode and 3 in
shift mode. Its first detailed route ended with no violation. Its antenna
round then mended the gates over 90% of the limit (eight diodes, and
``input2077`` resized to ``sg13g2_buf_16``), and that round's route also
ended with no violation. The final antenna check found one gate over the
rule, on a net that the round had routed::

    Net: net5324
      Pin:   place4037/A (sg13g2_buf_1)
        Layer: Metal3
          Cumulative area ratio:  215.09
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The ECO had one antenna round only. It now repeats the round while a gate is
over the rule, three rounds at most, the later ones for such gates alone.
The ECO ran again with that change, from the same routed top (29 min). Its
second round resized ``place4037`` to ``sg13g2_buf_16`` and put a diode on
``net5324``, and every round's detailed route ended with no violation::

    [INFO FLW-0986] ECO: place4037 resized from sg13g2_buf_1 to sg13g2_buf_16 for the antenna ratio at its input.
    [INFO FLW-0999] ECO: diode eco_diode_8 beside place4037/A on net5324, 18.9 um away.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO left setup at +1.373 ns and hold at +0.080 ns on its own
extraction, after 44 hold buffers in the functional mode and 3 in shift
mode.

Antenna figures of the abstract
===============================

``make views`` wrote 13,917 antenna statements for the top's 1,350 signal
pins into ``pcl_top.lef``. Six outputs have a driver that joins above the
pin's layer. One of them, from the report and from the wire of the
database::

    pin apb_prdata[26] output on Metal4, net apb_prdata[26]
        output2663/X sg13g2_buf_1 output gate 0.0000 diffusion 0.7086 joins Metal5

    pin   Metal4 (3879.26, 0) to (3879.46, 1.00)
    seg   Metal4 3879.26 0.84 to 3879.46 1.36, Via4 up
    seg   Metal5 3876.86 1.16 to 3879.46 1.36, Via4 down
    seg   Metal4 3876.86 1.16 to 3877.06 76.54, Via3 down
    seg   Metal3 3876.86 76.34 to 3882.34 76.54, Via2 and Via1 to output2663/X

and in the abstract::

    ANTENNADIFFAREA 0.7086 LAYER Metal5 ;

A chip wire on this pin's Metal4 is therefore credited with no diffusion
below Metal5.

Sign-off without DRC
====================

``signoff run signoff/pcl_top.toml`` ran with every check of the layout,
timing and logic groups but the DRC deck (``--only``, ``-j 8``), since the
deck takes over two hours on the top. The function checks (bench, coverage,
mutants) are those of ``make check``, which passed on this commit::

    PASS  antenna      1 of 1 items passed, 149 s
    PASS  slack        42 of 42 items passed
    PASS  frozen       5 of 5 items passed
    PASS  ir           2 of 2 items passed, 437 s
    PASS  routing, lvs, levels
    SIGNOFF FAIL pcl_top (not signed off): 26 passed; failed: goals; not run: bench, coverage, mutants, drc, rebuilt, faults, record

The goals check failed only on the bench's figures, which this run did not
measure; the die-area goal passed (13,674,993 um², at most 13,680,000). The
antenna check no longer notes the partitions' inputs as unchecked, since
the top's database now holds the partition abstract's figures. The DRC deck
was not run on this build, so the top is not signed off.

========================  ============  ============
figure                    release 1.1   this build
========================  ============  ============
setup slack, slow         +1.662 ns     +1.212 ns
hold slack, worst corner  +0.058 ns     +0.068 ns
IR drop                   0.051%        0.060%
power                     62.05 mW      62.26 mW
standard-cell area        182,795 um²   190,176 um²
clock skew                0.352 ns      0.319 ns
DRC                       0 markers     not run
========================  ============  ============

The worst setup path is now ``rst_n`` to the core reset synchronizer. Of
the 7,381 um² of extra cell area, the spare groups take 3,244 um² and the 975
pin diodes 5,307 um² (1.44 x 3.78 um each). The rest of the design shrank by
about 1,170 um².

Own checks
==========

``make targets`` passes 19 of 19 with the routed partition at 49.7%, and
the crossing check on the assembled layout finds no gate over the limit of
200 with nothing allowed to stand::

    PASS  lookup_utilization                49.7% (13512 cells, 245194 um2 over 492939 um2)
    PASS  top_crossing_antenna              0 over (transistor gates, 31 rules, top cell pcl_top)
    targets PASS: 19 passed, 0 failed, 8 not limited by the SDC

``make scan-shift-final`` passed on the final netlists (4 chains in the
partition, 6 at the top, spare flops on none), and so did ``make xcheck``.
The negative cases of flat timing, the targets (the pin diode case among
them) and the view check (run with its output in a folder of its own) each
failed on their planted fault, as they must::

    flat-timing-negative: the result budget of 0.5 ns fails on every instance as expected
    targets-negative: every check fails on its planted fault
    view-check-negative: the optimistic clock-to-output and hold arcs fail, and a missing file stops the check

Flat timing
===========

``make flat-timing`` on this build, with the parasitics of ``make views``::

    Worst setup slack   0.988 ns, u_lookup1/u_sram_a.u_macro/A_DOUT[52] to u_lookup1/u_lookup_engine.dout_q[52]$_DFF_PN0_/D
    Worst hold slack    0.151 ns, u_lookup1/u_key_builder.g_group[5].bytes_q[62]$_DFF_PN0_/Q to u_lookup1/u_key_builder.hdr_ready$_DFF_PN0_/SCD
    flat-timing slow: PASS, 15 checks, 0 failed
    Worst hold slack    0.004 ns, u_lookup1/u_key_builder.g_group[5].bytes_q[62]$_DFF_PN0_/Q to u_lookup1/u_key_builder.hdr_ready$_DFF_PN0_/SCD
    u_lookup3  test     in   free   7.200   5.502   1.698     0.0  -0.014     4.21    0.732  FAIL   scan_en, test_mode
    flat-timing fast: FAIL, 15 checks, 1 failed

Setup and hold are met at both corners, and 40 of 40 pin groups at the slow
corner and 39 of 40 at the fast corner are within budget. The test inputs of
``u_lookup3`` arrive 0.014 ns before that partition's mean clock arrival at
the fast corner, where the budget allows no earlier than the mean. The clock
tree step of ``flow/top/cts.tcl`` adds delay cells at a partition's test
inputs until their drivers switch after the partition's latest register, and
it found 1.896 ns against 1.828 ns for ``u_lookup3``, 0.068 ns of margin on
placement parasitics that the routed top lost. In release 1.1 the same rule
held. The rule needs a margin for the error of its estimate, and the top's
clock tree must be built again for it, so this miss stands on this build.

================================  ============  ==========
figure                            release 1.1   this build
================================  ============  ==========
flat setup, slow                  +0.967 ns     +0.988 ns
flat hold, slow                   +0.163 ns     +0.151 ns
flat hold, fast                   +0.007 ns     +0.004 ns
pin groups within budget, slow    40 of 40      40 of 40
pin groups within budget, fast    40 of 40      39 of 40
hold buffers after the tree       not recorded  596
ECO hold buffers                  14            47
================================  ============  ==========

View check
==========

``make view-check`` ran on the views of ``make views`` of this build. It
fails, as listed in ``signoff/pending`` (row ``view_check``) and in the
integration notes (section Partition views and the top's hold repair)::

    view-check slow lookup: FAIL, 1668 optimistic or failed, 0 without a path
    view-check slow top: FAIL, 4191 optimistic or failed, 8 without a path
    view-check fast lookup: FAIL, 2075 optimistic or failed, 0 without a path
    view-check fast top: FAIL, 4611 optimistic or failed, 8 without a path

The early clock-to-output arcs pass, but for the top's ``scan_out[4]`` by
0.004 ns at the slow corner and 0.002 ns at the fast one. The late clock-to-output arcs and the setup and
hold checks that ``write_timing_model`` writes are optimistic, by up to
1.721 ns on a setup check of the top. The eight rows without a path are
checks of ``presetn`` and ``rst_n`` in the top's view for which the flat
session found no path, and they count as failures.
