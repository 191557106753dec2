==========================
Port budgets of pcl_lookup
==========================

``pcl_lookup`` is placed four times in a row under the north edge of the die,
and one constraint set serves all four instances: ``flow/lookup/func.sdc`` for
the functional mode and ``flow/lookup/shift.sdc`` for scan shift. Both take
their figures from ``flow/lookup/budgets.tcl``. A budget is the external delay
of a port group, in ns, counted from the mean clock arrival at the partition's
registers (``at_mean_arrival clk``, which becomes a reference pin once the
tree is built). The minimum delay (the early budget) is 0 unless the table
gives another figure.

We derived each figure for the outer instances, ``u_lookup0`` and
``u_lookup3``, which lie farthest from the shared tables and the write engine
at mid-spine. The budgets were revised once, from the first flat timing
(Revision below). Both sets are given here. The sections after the table
derive the first set.


Budgets
=======

===============================================  =====  ===========  ===============  =============
ports                                            dir    ``func``     ``func``         ``shift``
                                                        first        revised          both
===============================================  =====  ===========  ===============  =============
``hdr_*`` but ``hdr_ready``                      in     5.0          7.0, early -0.2  16.4
``hdr_ready``                                    out    5.0          5.0              16.4
``frame_start``, ``bank_sel``, ``wr_*``          in     5.8          6.2              16.4
``lk_*``                                         out    6.4          6.4, early -0.5  16.4
``pbw_in_data``, ``pbw_in_ctrl``                 in     5.6          5.6, early -0.2  19.9
``pbw_out_data``, ``pbw_out_ctrl``               out    5.6          5.6              19.9
``scan_en``, ``test_mode``                       in     4.971        7.2              held at 1
``scan_in``                                      in     5.9          6.6              20.2
``scan_out``                                     out    5.9          5.9              20.2
``rst_n``                                        in     5.8,         6.2, bounded     16.4, bounded
                                                        bounded
===============================================  =====  ===========  ===============  =============

The clock is 11.428 ns in ``func`` and 40 ns in ``shift``, with 0.35 ns of
setup uncertainty. Inputs are driven by ``sg13g2_buf_4`` and outputs load
10 fF.


Routes outside the partition
============================

Three routes outside the partition enter the figures. We estimate them at the
slow corner with ``scripts/wire_estimate.tcl``, which times a repeated wire
with the platform's wire model (2.07 ohm/um, 0.173 fF/um), the slow Liberty
and a 5% late derate::

    openroad -exit -no_init scripts/wire_estimate.tcl

=========  ========================================  =================  =========
length     route                                     best repeating     delay
=========  ========================================  =================  =========
640 um     die's south edge to the partition pins    1 x buf_8          0.230 ns
960 um     the same, one and a half times as long    1 x buf_8          0.325 ns
1700 um    ``scan_out`` to the next ``scan_in``      1 x buf_8          0.643 ns
2900 um    mid-spine to an outer instance            3 x buf_8          1.231 ns
=========  ========================================  =================  =========

We budget 0.4 ns for the spine crossing, which covers a route half as long
again as planned, and 0.7 ns for the link between neighbouring instances'
scan pins. The facing bus pins of neighbours are 30 um apart, for which we
take 0.02 ns. These are estimates. They are replaced by the delays measured
on the placed top.


Header stream and test controls
===============================

The parser adjoins the die, and the top budgets its header ports at 4.6 ns
in and out. The partition adds the spine crossing, so ``hdr_*`` take
4.6 + 0.4 = 5.0 ns. ``scan_en`` and ``test_mode`` come from the die's south
edge as well and take the top's 40% of the period plus the crossing:
0.4 x 11.428 + 0.4 = 4.971 ns.


Shared tables and write engine
==============================

The outer instances lie about 2.9 mm of route from the shared tables and the
write engine. The ``lk_`` outputs leave straight from registers, and the
control inputs reach registers through a few gates, so most of each path is
the route at the top. We split the period so that both sides keep about the
same margin.

=========================================  ============================  ============================
                                           ``lk_*`` (6.4 ns out)         control (5.8 ns in)
=========================================  ============================  ============================
partition share, 11.078 less the budget    4.678                         5.278
partition path at placement                0.61 (clock to output and     2.87 (``wr_valid`` to
                                           port buffer)                  ``u_lookup_engine.addr_q``,
                                                                         six gates before repair)
partition margin                           4.1                           2.4
top share                                  6.4                           5.8
top path, estimate                         2.2 (route 1.23, buffers and  1.9 (clock to output 0.45,
                                           address select 1.0, macro     route 1.23, port buffer
                                           address setup taken as 0)     0.25)
top margin                                 4.2                           3.9
=========================================  ============================  ============================

The address setup of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` is negative over the
whole slow table, so we take it as 0. The address select at the top is an
estimate of four gates at the slow corner.


Write bus
=========

A bus word crosses from the stage of one instance to the stage of the next:
clock to output and 785 um over B in the first, 30 um between them, and
785 um over A to the register in the second. The budgets at the two ends must
cover one period, so we split ``period - 0.35 + 0.02`` evenly and round up to
0.1 ns: 5.6 ns each way in ``func`` and 19.9 ns in ``shift``. The top's outer
stages sit in strips at the die edges, closer than a neighbouring instance, so
the link between instances binds. At placement the partition's paths are
1.11 ns in and 1.34 ns out, against a share of 5.478 ns.


Scan chains
===========

``scan_in`` of ``u_lookup0`` comes from the die's edge. ``scan_in`` of
``u_lookup1`` to ``u_lookup3`` comes from the neighbour's ``scan_out``, one
partition pitch (about 1.7 mm) along the spine. The chain budget is the larger
of the top's 40% plus the crossing and the even split of that link:
``max(0.4 x period + 0.4, (period - 0.35 + 0.7) / 2)``, rounded up to 0.1 ns,
which is 5.9 ns in ``func`` and 20.2 ns in ``shift``.


Reset
=====

``rst_n`` comes from the top's reset synchronizer and is sampled again by the
partition's own two-flop synchronizer, so the partition treats it as
asynchronous. It has the control inputs' input delay (5.8 ns), a
``set_max_delay -ignore_clock_latency`` of one period from the port and
``set_false_path -hold``. The bound therefore keeps the whole path from the
top's register to the first stage within one period, and no hold check is
made. In ``shift`` the bound is the shift period.


Shift mode
==========

``scan_en`` and ``test_mode`` are held at 1. Every port that the top drives or
loads takes 40% of the 40 ns period plus the spine crossing, 16.4 ns. The bus
and the scan chain keep their even split of the longer period.


What was checked
================

The partition side was checked on the placed database at the slow corner,
with the placement's parasitic estimate, ideal clocks and the 5% derate
(``make check-place-lookup``). Every group keeps at least 2.3 ns of slack:

=============  ===========  ==================================================
group          worst slack  path
=============  ===========  ==================================================
header in      4.042        ``hdr_valid`` to ``u_key_builder.beat_count_q``
header out     5.399        ``u_key_builder.hdr_ready`` to ``hdr_ready``
control in     2.409        ``wr_valid`` to ``u_lookup_engine.addr_q``
result out     4.068        ``u_lookup_engine.lk_valid`` to ``lk_valid``
bus in         4.373        ``pbw_in_ctrl[0]`` to ``u_bus_stage.valid_q``
bus out        4.138        ``u_bus_stage.valid_q`` to ``pbw_out_ctrl[0]``
test in        2.756        ``test_mode`` to a register clear
scan in        3.923        ``scan_in[3]`` to a scan input
scan out       4.107        a chain's last flop to ``scan_out[2]``
reset          2.312        ``rst_n`` to a register clear
=============  ===========  ==================================================

The test and reset rows run through the reset bypass, which the flow times
because it leaves ``test_mode`` free.

Not checked yet:

- The top side of every budget. Its figures above are estimates until the
  top is placed, and the spine crossing and the neighbour link are then
  replaced by measured delays.
- Clock skew between the levels. The budgets count from each level's own mean
  arrival, and the top's tree is balanced to the partition's insertion delay.
  What is left of the skew shows only in flat timing.
- Extracted parasitics. After the clock tree (``make cts-lookup``), with the
  budgets read again against the tree's mean arrival, setup keeps 0.31 ns on
  the reset bypass and more elsewhere, and hold keeps 0.05 ns at both corners
  against zero external delay, all on the placement's estimate.

First flat timing
=================

``make flat-timing`` timed ``pcl_top`` flat on the layouts of the top's
second route and the partition's second route, with the routed partition
netlist and its extracted parasitics in all four instances, one ``sta``
session a corner (``doc/flat_timing.rst``). Each figure below is the worst
of the four instances, in ns from that instance's mean clock arrival. "Used"
is the external delay that the flat design takes at the pin, to be held
within the budget, and "early" the earliest arrival, to be held at or above
the budget's minimum of 0.

==============  ======  =================  =========  =================  =========
group           budget  used, slow         early      used, fast         early
==============  ======  =================  =========  =================  =========
header in       5.0     6.674 (u_lookup0)  -0.088     5.456 (u_lookup0)  -0.057
header out      5.0     4.856 (u_lookup2)  0.206      4.683 (u_lookup2)  0.172
control in      5.8     5.907 (u_lookup0)  0.741      2.530 (u_lookup0)  0.237
result out      6.4     5.237 (u_lookup3)  -0.431     2.203 (u_lookup3)  -0.170
bus in          5.6     1.979 (u_lookup3)  -0.173     0.762 (u_lookup3)  -0.080
bus out         5.6     1.804 (u_lookup2)  0.061      0.810 (u_lookup3)  0.008
scan in         5.9     6.320 (u_lookup0)  0.350      5.287 (u_lookup0)  0.089
scan out        5.9     4.284 (u_lookup3)  0.150      4.507 (u_lookup3)  0.153
test in         4.971   6.984 (u_lookup3)  0.280      5.701 (u_lookup3)  0.063
reset in        5.8     3.438 (u_lookup3)  1.357      1.502 (u_lookup3)  0.454
==============  ======  =================  =========  =================  =========

The flat design meets setup at both corners (worst +0.651 ns slow, +2.609 ns
fast) and misses hold by 0.172 ns at the slow corner (``scan_in[4]`` into a
scan input of ``u_resolve``) and 0.126 ns at the fast corner
(``u_lookup1`` ``lk_id_b[2]`` into ``u_resolve.key_entry[2]``). What the
run shows for the revision:

- ``hdr_*`` inputs use up to 6.674 ns against 5.0, so the crossing from
  the die's edge to the partition pins takes up to 2.07 ns beyond the top's
  4.6 ns, against the 0.4 ns estimate. The outer instances are worst, as
  derived. The paths have not been read in detail yet.
- ``control in`` takes 5.907 ns on ``u_lookup0`` only, 0.107 ns over.
- ``scan_in`` of ``u_lookup0`` comes from the die's edge and uses 6.32 ns
  against 5.9. The links between instances use at most 2.9 ns.
- ``scan_en`` and ``test_mode`` are timed here with both free, which sign-off
  never does in ``func``. They use up to 6.984 ns against 4.971.
- The early figures of ``lk_*`` (to -0.431 ns) and of the bus inputs (to
  -0.173 ns) are below the partition's minimum of 0. The top reads the
  partition's Liberty view, whose clock-to-output is larger than the flat
  path, and its hold repair therefore left these paths short.

This is the starting point of the record.


Revision
========

We revised the budgets once, from the run above, in ``flow/lookup/budgets.tcl``.
A group that the top used beyond its budget got the worst figure of both
corners plus about 0.3 ns, rounded to 0.1 ns, where the partition's own paths
leave room for it. A group whose earliest arrival fell below 0 got an early
budget below that figure. The shift budgets were not changed, since flat timing
runs in ``func`` only.

==============  ========  =========  ==========  =========  ==========  =========================================
group           budget    worst      revised     early      revised     why
                first     used       budget      worst      early
==============  ========  =========  ==========  =========  ==========  =========================================
header in       5.0       6.674      7.0         -0.088     -0.2        input buffer and hold delay cell at the
                                                                        top, 0.35 ns of level offset
header out      5.0       4.856      5.0         0.172      0           within budget
control in      5.8       5.907      6.2         0.237      0           ``wr_data`` to ``u_lookup0``, 0.1 ns over
result out      6.4       5.237      6.4         -0.431     -0.5        view's clock-to-output above the flat one
bus in          5.6       1.979      5.6         -0.173     -0.2        the same, on the neighbour's bus stage
bus out         5.6       1.804      5.6         0.008      0           within budget
test in         4.971     6.984      7.2         0.063      0           wide nets from the die's edge
scan in         5.9       6.320      6.6         0.089      0           ``u_lookup0`` from the die's edge
scan out        5.9       4.507      5.9         0.150      0           within budget
reset in        5.8       3.438      6.2         n/a        n/a         shares the control budget
==============  ========  =========  ==========  =========  ==========  =========================================

The header inputs are the largest change. On ``u_lookup0`` the slow path from
``hdr0_data[13]`` runs through a hold delay cell (0.71 ns) and an
``sg13g2_buf_1`` input buffer that drives the route to the partition (0.70 ns,
0.78 ns slew), and the partition's registers are clocked 0.35 ns before the
top's mean arrival, which the budget counts from. The flat path still had 3.4 ns
of slack, so the partition gives up time it did not need. Before the revision
its header paths had at least 4.0 ns of slack at placement.

``test_mode`` and ``scan_en`` are held in both sign-off modes, so their budget
binds only the flow and flat timing, which time them free. The early budgets
make the partition's own hold repair delay its result outputs and its header
and bus inputs, where the top's repair, reading the partition's Liberty view,
left the flat paths short.


Closing on the revised set
==========================

``make flat-timing`` timed the flat design again on the partition's third
route (built on the revised budgets) and the top's third route after its ECO
(``runs/top_third_route.rst``, ``runs/top_eco.rst``). Each figure is the worst
of the four instances, as above.

==============  ========  ================  =================  ================  =================
group           budget,   used, slow        early, slow        used, fast        early, fast
                early     first / revised   first / revised    first / revised   first / revised
==============  ========  ================  =================  ================  =================
header in       7.0,      6.674 / 5.958     -0.088 / -0.108    5.456 / 5.180     -0.057 / -0.034
                -0.2
header out      5.0, 0    4.856 / 4.909     0.206 / 0.193      4.683 / 4.669     0.172 / 0.109
control in      6.2, 0    5.907 / 5.356     0.741 / 0.773      2.530 / 2.322     0.237 / 0.256
result out      6.4,      5.237 / 5.151     -0.431 / -0.388    2.203 / 2.173     -0.170 / -0.104
                -0.5
bus in          5.6,      1.979 / 1.687     -0.173 / -0.207    0.762 / 0.609     -0.080 / -0.128
                -0.2
bus out         5.6, 0    1.804 / 1.885     0.061 / 0.295      0.810 / 0.848     0.008 / 0.149
test in         7.2, 0    6.984 / 6.862     0.280 / 0.326      5.701 / 5.828     0.063 / 0.100
scan in         6.6, 0    6.320 / 6.448     0.350 / 0.426      5.287 / 5.371     0.089 / 0.110
scan out        5.9, 0    4.284 / 4.336     0.150 / 0.209      4.507 / 4.509     0.153 / 0.164
reset in        6.2       3.438 / 3.226     n/a                1.502 / 1.371     n/a
==============  ========  ================  =================  ================  =================

At the slow corner the flat design meets setup (+0.998 ns) and hold
(+0.104 ns), and 39 of the 40 pin groups are within their budgets. The one
miss is the bus inputs of ``u_lookup1``, whose earliest arrival
(``pbw_in_ctrl[0]``) is -0.207 ns against the early budget of -0.2 ns. At the
fast corner all 40 groups are within their budgets and setup has 2.597 ns,
but hold misses by 0.017 ns inside ``u_lookup1``, from
``u_lookup_engine.lk_tenant[1]`` to the scan input of
``u_key_builder.beat_count_q[0]``. The same partition alone keeps +0.007 ns
there at its worst, so the top's clock at the partition's ``clk`` pin moves
that path by about 0.024 ns.

After the second ECO (``runs/top_eco_second.rst``) the same run gave setup
+1.080 ns and hold +0.104 ns at the slow corner, the bus inputs of
``u_lookup1`` at -0.209 ns, and the same hold miss of 0.017 ns at the fast
corner.

The top's fourth route (``runs/top_fourth_route.rst``) drives each
partition's clock pin from a buffer beside it and matches the partitions'
registers to the top's. On it the same run gives setup +0.943 ns and hold
+0.027 ns at the slow corner, hold +0.012 ns at the fast corner, and 39 of
the 40 groups within budget at each corner. Worst of the four instances:

==============  ==============  ============  =============  ============  =============
group           budget, early   used, slow    early, slow    used, fast    early, fast
==============  ==============  ============  =============  ============  =============
header in       7.0, -0.2       5.821         0.009          5.106         -0.104
header out      5.0, 0          4.802         0.244          4.740         0.141
control in      6.2, 0          5.487         0.448          2.456         0.070
result out      6.4, -0.5       4.491         0.049          1.976         0.080
bus in          5.6, -0.2       1.339         -0.050         0.470         -0.093
bus out         5.6, 0          1.564         -0.155         0.613         0.022
test in         7.2, 0          7.132         0.059          5.931         -0.073
scan in         6.6, 0          5.569         0.358          4.983         0.105
scan out        5.9, 0          4.573         0.409          4.700         0.308
reset in        6.2             2.931         n/a            1.231         n/a
==============  ==============  ============  =============  ============  =============

The two misses are early bounds. The bus outputs of ``u_lookup3`` into the
east strip may change 0.155 ns before the partition's mean arrival at the
slow corner, where hold on the same paths passes by 0.027 ns. The test
inputs of ``u_lookup1`` arrive 0.073 ns before it at the fast corner, where
their hold passes by 0.16 ns. The budgets are not revised again, so both
stay open on the implementation side.


On the fifth route (``runs/top_fifth_route.rst``) a partition test input
that arrives before the partition's latest register at the fast corner gets
a delay cell beside its pin, which put one in front of ``u_lookup1``'s
``test_mode``. The run gives setup +1.053 ns and hold +0.031 ns at the slow
corner and hold +0.012 ns at the fast corner. All 40 groups are within
budget at the fast corner and 39 at the slow one. Worst of the four
instances:

==============  ==============  ============  =============  ============  =============
group           budget, early   used, slow    early, slow    used, fast    early, fast
==============  ==============  ============  =============  ============  =============
header in       7.0, -0.2       5.880         -0.006         5.133         -0.112
header out      5.0, 0          4.815         0.249          4.747         0.140
control in      6.2, 0          5.288         0.426          2.295         0.058
result out      6.4, -0.5       4.560         0.060          2.011         0.090
bus in          5.6, -0.2       1.339         -0.058         0.471         -0.100
bus out         5.6, 0          1.562         -0.142         0.614         0.036
test in         7.2, 0          7.118         0.335          5.923         0.053
scan in         6.6, 0          5.563         0.353          4.983         0.106
scan out        5.9, 0          4.618         0.426          4.723         0.342
reset in        6.2             2.867         n/a            1.199         n/a
==============  ==============  ============  =============  ============  =============

The bus outputs of ``u_lookup3`` still miss their early bound by 0.142 ns at
the slow corner, with hold on those paths +0.031 ns flat. Two ways of giving
those paths more delay were tried and are recorded with the fifth route:
clocking the east strip 0.45 ns early met the bound but moved ``u_lookup3``'s
registers 0.17 ns later and broke three of its early input bounds at the
fast corner, and a larger hold margin at the strip for the repairs doubled
the hold buffers and overflowed global routing at the strip.

The sixth route (``runs/top_sixth_route.rst``) puts an
``sg13g2_dlygate4sd2_1`` in front of each of the east strip's loads on those
outputs, and times the test-input rule at the driver, as flat timing does.
The partition is on its fourth route, with a diode beside each input pin. The
run gives setup +0.998 ns and hold +0.137 ns at the slow corner and hold
+0.018 ns at the fast corner, and all 40 groups are within budget at both
corners. This is the closing set. Worst of the four instances:

==============  ==============  ============  =============  ============  =============
group           budget, early   used, slow    early, slow    used, fast    early, fast
==============  ==============  ============  =============  ============  =============
header in       7.0, -0.2       5.794         -0.107         5.114         -0.078
header out      5.0, 0          4.923         0.392          4.723         0.196
control in      6.2, 0          5.401         0.330          2.238         0.099
result out      6.4, -0.5       5.055         -0.022         2.147         0.015
bus in          5.6, -0.2       1.490         -0.094         0.539         -0.051
bus out         5.6, 0          2.112         0.125          0.812         0.114
test in         7.2, 0          6.897         0.150          5.674         0.020
scan in         6.6, 0          5.609         0.299          5.021         0.100
scan out        5.9, 0          4.523         0.357          4.615         0.160
reset in        6.2             2.567         n/a            1.234         n/a
==============  ==============  ============  =============  ============  =============

The smallest margins are ``u_lookup1``'s test inputs at the fast corner
(0.020 ns) and ``u_lookup3``'s bus outputs at the fast corner (0.114 ns).

Flat timing then moved to the parasitics that ``make views`` extracts for
each corner, with 12% more capacitance at the slow corner and 12% less at the
fast one, as sign-off's corners take them. On the same netlists (build of
commit 1acfe41, and again in the release 1.0 run of commit 884bcf2 with
equal figures) every group still meets its budget at both corners, with
setup +0.828 ns and hold +0.153 ns at the slow corner and hold +0.015 ns at
the fast corner. Worst of the four instances:

==============  ==============  ============  =============  ============  =============
group           budget, early   used, slow    early, slow    used, fast    early, fast
==============  ==============  ============  =============  ============  =============
header in       7.0, -0.2       5.892         -0.088         5.079         -0.078
header out      5.0, 0          4.949         0.409          4.706         0.183
control in      6.2, 0          5.586         0.309          2.152         0.114
result out      6.4, -0.5       5.475         0.060          1.961         -0.004
bus in          5.6, -0.2       1.540         -0.093         0.531         -0.053
bus out         5.6, 0          2.118         0.109          0.818         0.117
test in         7.2, 0          7.030         0.161          5.619         0.023
scan in         6.6, 0          5.689         0.340          4.993         0.088
scan out        5.9, 0          4.534         0.371          4.594         0.148
reset in        6.2             2.666         n/a            1.165         n/a
==============  ==============  ============  =============  ============  =============

The smallest margins are now ``u_lookup1``'s test inputs at the fast corner
(0.023 ns) and the test inputs' used delay at the slow corner (0.170 ns under
7.2 ns).

Second outline
==============

The partition's second outline (SRAM B upright, the write bus in a south
band, 1503.36 x 1360.80 um) keeps the revised constraint set unchanged, in
``flow/lookup/budgets.tcl`` and the port budgets of the partition's sign-off
configuration. The top is 6301.84 um wide, so every route from the shared
tables to the outer instances is about 0.3 mm shorter. ``make flat-timing``
on the build of commit 239d34d (the partition's third upright route and the
top after its ECO, with the parasitics of ``make views``) meets every budget
on every instance at both corners. Setup is +0.967 ns and hold +0.163 ns at
the slow corner, and setup +2.690 ns and hold +0.007 ns at the fast corner.
Worst of the four instances:

==============  ==============  ============  =============  ============  =============
group           budget, early   used, slow    early, slow    used, fast    early, fast
==============  ==============  ============  =============  ============  =============
header in       7.0, -0.2       5.892         -0.009         5.103         -0.035
header out      5.0, 0          4.760         0.202          4.673         0.089
control in      6.2, 0          5.629         0.301          2.306         0.113
result out      6.4, -0.5       4.043         0.175          1.490         0.041
bus in          5.6, -0.2       1.408         -0.071         0.492         -0.056
bus out         5.6, 0          2.335         0.096          0.803         0.108
test in         7.2, 0          7.113         0.582          5.729         0.188
scan in         6.6, 0          5.711         0.442          5.025         0.086
scan out        5.9, 0          4.468         0.286          4.571         0.195
reset in        6.2             3.135         n/a            1.144         n/a
==============  ==============  ============  =============  ============  =============

The smallest margin is the test inputs' used delay at the slow corner, 0.087
ns under 7.2 ns. The fast corner's hold of +0.007 ns lies inside
``u_lookup1``, from ``u_key_builder.g_group[5].bytes_q[62]`` to
``u_key_builder.hdr_ready``, where the partition alone keeps +0.025 ns. The
per-instance tables are in the flat timing notes.
