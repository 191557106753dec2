===========
Release 1.2
===========

Release 1.2 is commit 0bf430b, the block's boundary for chip integration:
a diode beside each of the top's 975 input pins, antenna figures in both
abstracts, early timing views, and spare cells in both levels. We cloned it
into a new folder with an empty ``build/`` and ran ``make check``,
``make signoff`` and ``make views`` one after the other, in an environment
holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``
and an empty ``HOME``, as for releases 1.0 and 1.1. The machine had 15 cores
and 48 GB. The flow stages ran on 6 threads (``NUM_CORES``), the sign-off
runs of ``make check`` on 4 jobs and those of ``make signoff`` on 10
(``SIGNOFF_JOBS=10``). ``make signoff`` was given ``SIGNOFF_ARGS=--release``,
so its two sign-off runs are the release runs of both levels. Other work ran
on the same machine at the same time (the build of main described in
``view_models.rst``), so the wall times below are not those of an idle
machine.

Both levels give SIGNOFF PASS with the release bars, with the locked limits
and the locked testbench. Flat timing meets setup and hold and all 40 pin
groups at both corners on every instance, ``make targets`` passes with the
crossing antenna check at the limit of 200 and nothing standing, and the
other own checks pass. The view check fails on the late views, as
``signoff/pending`` lists (row ``view_check``), so ``make signoff`` reports
it as open.

Steps
=====

=================  ===================  ==========  =======================================
step               start (UTC)          wall time   result
=================  ===================  ==========  =======================================
``make check``     2026-12-27 22:02:43  10 min      ``check: 8 passed, 0 failed``
``make signoff``   2026-12-27 22:12:59  4 h 14 min  exit 0
``make views``     2026-12-28 02:27:09  2 min       28 files with their manifest
=================  ===================  ==========  =======================================

``make check`` built both levels through placement. ``make signoff`` went on
from there, and its parts ended at these times (from the time stamps of
their stamp files and reports):

=========================================  ==============
part                                       ends (UTC)
=========================================  ==============
partition route and its views              22:31:05
top route                                  22:51:42
top ECO                                    22:58:46
partition sign-off                         23:06:09
top sign-off                               00:56:01
scan shift, views and flat timing          01:03:13
view check, targets and negative cases     02:27:09
=========================================  ==============

The release's commit differs from the flow of the boundary build
(``lookup_boundary_route.rst``, ``top_boundary_route.rst``) in the top's
clock tree step alone (commit 71f250e): a partition's test inputs must now
switch 0.1 ns after its latest register on the step's estimate. It gave
``u_lookup1``, ``u_lookup2`` and ``u_lookup3`` one delay cell each on
``test_mode``::

    [INFO FLW-0985] u_lookup1/test_mode: 1.719 ns, 1.935 ns after 1 delay cells, latest register 1.771 ns, fast corner.
    [INFO FLW-0985] u_lookup2/test_mode: 1.896 ns, 2.365 ns after 1 delay cells, latest register 1.828 ns, fast corner.
    [INFO FLW-0985] u_lookup3/test_mode: 1.896 ns, 2.462 ns after 1 delay cells, latest register 1.828 ns, fast corner.

The partition's database is that of the build of main with the same
partition flow: the SHA-256 of ``6_final.odb`` starts with 31f5a2c86049ade2
in both, and its sign-off figures equal the boundary record's.

Sign-off
========

::

    SIGNOFF PASS pcl_lookup: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcl_top: 32 passed; not applicable: rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 323 s
    PASS  lvs          12 of 12 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 6589 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The last six lines are the top's. The lock check passed on both levels, and
the record check found every figure of both levels within 2% of
``runs/signoff.csv``: the partition's rows and the top's come from the
``--record`` runs of the boundary build (commit 0bf430b recorded the top's).
The top's DRC ran the kit's extra rule files. The partition's ran without
them, as the tool does in a release of over 10,000 cells (its note); they
ran with no marker in the ``--record`` run of the boundary build's partition
(``lookup_boundary_route.rst``), whose flow is the release's.

========================  ============  ============
figure                    pcl_lookup    pcl_top
========================  ============  ============
setup slack, slow         +0.106 ns     +1.070 ns
hold slack, worst corner  +0.021 ns     +0.068 ns
IR drop                   0.059%        0.060%
power                     12.76 mW      62.26 mW
standard-cell area        245,194 um²   190,135 um²
clock skew                0.221 ns      0.315 ns
========================  ============  ============

Own checks
==========

::

    xcheck: PASS, 400 clk and 228 pclk cycles after release, 7 APB reads, no unknown control output
    scan-shift: PASS, 4 chains, 946 cycles
    scan-shift: PASS, 6 chains, 3592 cycles
    views: 28 files in build/views, commit 0bf430b
    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed
    view-check slow lookup: FAIL, 1666 optimistic or failed, 0 without a path
    view-check slow top: FAIL, 4173 optimistic or failed, 8 without a path
    view-check fast lookup: FAIL, 2073 optimistic or failed, 0 without a path
    view-check fast top: FAIL, 4611 optimistic or failed, 8 without a path
    view-check: OPEN, listed in signoff/pending
    PASS  lookup_utilization                49.7% (13512 cells, 245194 um2 over 492939 um2)               50% target, 45% to 55%
    PASS  top_crossing_antenna              0 over (transistor gates, 31 rules, top cell pcl_top)         no gate over the kit's antenna rules on the assembled layout
    targets PASS: 19 passed, 0 failed, 8 not limited by the SDC
    flat-timing-negative: the result budget of 0.5 ns fails on every instance as expected
    view-check-negative: the optimistic clock-to-output and hold arcs fail, and a missing file stops the check
    targets-negative: every check fails on its planted fault

The scan shift also failed, as it must, on a netlist with a broken link in a
chain and on a netlist and database with a functional flop named as a spare,
and the four-state simulation on the RTL without the ``bank_sel`` clear.
``make targets`` gives the clock trees at the slow corner: the partition's
insertion 2.027 ns with 0.246 ns of skew, the top's ``clk`` 4.079 ns with
0.365 ns and ``pclk`` 1.189 ns with 0.116 ns.

Flat timing gives setup +0.988 ns and hold +0.151 ns at the slow corner and
hold +0.004 ns at the fast corner (inside ``u_lookup1``, from
``u_key_builder.g_group[5].bytes_q[62]`` to the scan input of
``u_key_builder.hdr_ready``), with 40 of 40 pin groups within budget at both
corners on every instance. The test inputs of ``u_lookup3``, 0.014 ns early
at the fast corner on the boundary build, now arrive 0.477 ns after that
partition's mean clock arrival there. The earliest figures of each kind,
worst of the four instances:

========================  =============  ========  ========
figure, worst of four     bound          slow, ns  fast, ns
========================  =============  ========  ========
result outputs, earliest  at least -0.5  +0.047    -0.004
bus inputs, earliest      at least -0.2  +0.033    -0.062
bus outputs, earliest     at least 0     +0.352    +0.258
test inputs, earliest     at least 0     +0.595    +0.183
========================  =============  ========  ========

The view check's failures are those of the boundary build's views, which
the release's are: ``write_timing_model``'s late views are optimistic on
every partition setup check and on most late clock-to-output arcs, and the
early views pass but for 0.004 ns at the top's ``scan_out[4]``. The 8 rows
without a path are the check arcs of ``rst_n`` and ``presetn``, whose flat
paths are bounded by ``set_max_delay``, which this release's check left
out.

``make check`` passed the tool's lock, design, bench, coverage and mutant
checks on both levels, with as many mutant survivors as release 1.1 (4 of the
partition's 30; at the top one of 30 and one of the 20 control mutants). Its
floorplan check reports the partition's utilization at placement as open::

    OPEN  lookup_utilization   39.5% of 0.493 mm2 (target 50%, held to 45 to 55)
    PASS  lookup_macros        A, B, C R0 R270 MX; middle channel 99.8 um (90 to 120); column for B's pins 92.2 um (at least 40)

In ``build/views/manifest.txt`` the 28 files carry commit 0bf430b. The
routed top's ``6_final.odb`` has SHA-256 31ce4ab6d6d6e398 and the top after
its ECO 53d830e28c6b34cc.

Open
====

- The view check fails on the late views that ``write_timing_model``
  writes (``signoff/pending``, row ``view_check``); the early views pass.
  Setup and hold at the partition boundary are proved by flat timing. Main
  after this release writes the late views from each corner's own timing,
  and the check passes there (``view_models.rst``).
- The tool ran the partition's DRC without the kit's extra rule files (its
  note), and checked density on neither level (its note).
- ``lookup_utilization`` stays in ``signoff/pending`` for the figure at
  placement (39.5%), which ``make check`` judges. ``make targets`` judges
  the routed partition, and it passes there.
- The top's header input rows along its south edge under ``u_lookup0``,
  ``u_lookup1`` and ``u_lookup3`` have no spare group; the farthest input
  buffer there lies 742 um from one.
