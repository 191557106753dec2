===========
Release 1.0
===========

Release 1.0 is commit 884bcf2. We cloned it into a new folder with an empty
``build/`` and ran ``make check``, ``make signoff`` and ``make views`` one
after the other, in an environment holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE``, ``TERM`` and an empty ``HOME``. The machine had
15 cores and 48 GB. The flow stages ran on 6 threads (``NUM_CORES``), the
sign-off runs of ``make check`` on 4 jobs and those of ``make signoff`` on 10
(``SIGNOFF_JOBS=10``). ``make signoff`` was given ``SIGNOFF_ARGS=--release``,
so its two sign-off runs are the release runs of both levels, and
``make release-signoff`` was not run again on the same build.

Both levels give SIGNOFF PASS with the release bars. Every project check
passes except the partition's utilization target, which is on the pending
list, so the design is not signed off as a whole.

Steps
=====

=================  ===================  ==========  =======================================
step               start (UTC)          wall time   result
=================  ===================  ==========  =======================================
``make check``     2026-12-26 20:36:58  13 min      ``check: 8 passed, 0 failed``
``make signoff``   2026-12-26 20:50:08  3 h 50 min  exit 2, on ``lookup_utilization`` only
``make views``     2026-12-27 00:40:26  2 min       22 files with their manifest
=================  ===================  ==========  =======================================

``make check`` built both levels through placement. ``make signoff`` went on
from there, and its parts took these times:

==============================================  ==============  ==========
part                                            ends (UTC)      wall time
==============================================  ==============  ==========
partition route, partition views, top to ECO    21:25:54        36 min
partition sign-off                              21:33:29        7 min
top sign-off                                    00:13:59        2 h 40 min
own checks                                      00:40:26        26 min
==============================================  ==============  ==========

The top's DRC took 9,627 s, against 5,264 s in the first release run on
the previous machine (section Double build of the top). Its rule file
``extra4`` ran 2 hours 12 minutes on one thread. ``extra0``, the next
longest, took 48 minutes against 42 in the wide-fill run. We did not find
the cause.

Sign-off
========

::

    SIGNOFF PASS pcl_lookup: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcl_top: 32 passed; not applicable: rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 9627 s
    PASS  lvs          12 of 12 items passed, 2054 s
    PASS  frozen       5 of 5 items passed, 296 s
    PASS  record       18 of 18 items passed, 0 s

The last five lines are the top's. The lock check passed on both levels,
and the record check found every figure equal to ``runs/signoff.csv``.

========================  ============  ============
figure                    pcl_lookup    pcl_top
========================  ============  ============
setup slack, slow         +0.358 ns     +0.871 ns
hold slack, worst corner  +0.023 ns     +0.077 ns
IR drop                   0.106%        0.039%
standard-cell area        234,907 um²   186,470 um²
clock skew                0.220 ns      0.372 ns
========================  ============  ============

Own checks
==========

::

    xcheck: PASS, 400 clk and 228 pclk cycles after release, 7 APB reads, no unknown control output
    scan-shift: PASS, 4 chains, 946 cycles
    scan-shift: PASS, 6 chains, 3592 cycles
    views: 22 files in build/views, commit 884bcf2
    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed
    FAIL  lookup_utilization                32.2% (13021 cells, 234907 um2 over 728782 um2)               50% target, 45% to 55%
    targets FAIL: 18 passed, 1 failed, 8 not limited by the SDC
    flat-timing-negative: the result budget of 0.5 ns fails on every instance as expected
    targets-negative: every check fails on its planted fault

Flat timing gives setup +0.828 ns and hold +0.153 ns at the slow corner and
hold +0.015 ns at the fast corner, with 40 of 40 pin groups within budget at
both corners. The per-instance tables in ``doc/flat_timing_instances.rst``
were written from this run, and they equal those of the commit 1acfe41 build
line for line. ``make check`` gave the same coverage and mutant figures as
before: 100% of lines and branches and 26 of 30 mutants in the partition,
99.3% of lines, 99.2% of branches and 29 of 30 mutants at the top.

The top's GDS in the views has SHA-1 595aeea7a6db, its final netlist
45fcede9440f, and the partition's GDS and netlist 266b8b32941c and
c1ce53e3a4e5 (``build/views/manifest.txt``).

Double build of the top
=======================

A first release run, on commit 06c4c97 on the previous machine, passed
``make check`` and both sign-off runs and was then cut off by a machine
stop. In it, ``make scan-shift-final`` built the routed top and its ECO a
second time. The top's stamps hashed the partition's views when make read
the makefiles, and in a build from an empty folder those views did not yet
exist, so the recursive make that followed saw other hashes. The second
build gave the same top database (SHA-256 of ``6_final.odb`` starting
e235697d8eec58e6 both times), but it cost about 20 minutes.

Commit 884bcf2 reaches the top's stages through a new make once the
partition's views exist. In this run, ``scan-shift-final`` printed::

    make[2]: Nothing to be done for 'top-eco-stage'.

and the top's ``6_final.odb`` again starts with e235697d8eec58e6.

Open
====

- ``lookup_utilization``: 32.2% against 50% (``signoff/pending``). The
  outline was frozen at RTL freeze, and the only arrangement that keeps the
  top near 3 to 1 and comes closer turns SRAM B upright, for 41.1%
  (the specification, Floorplan, Outline at RTL freeze). Because this target
  is missed, ``make signoff`` fails and the design is not signed off as a
  whole, although both levels give SIGNOFF PASS.
- The tool's DRC did not check density on either level (its note).
- The partition's sign-off ran the kit's DRC without its extra rule files,
  since the partition has over 10,000 cells (its note). The top's run
  included them.
