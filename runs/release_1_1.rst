===========
Release 1.1
===========

Release 1.1 is commit e8841b3, the partition's second outline (SRAM B
upright, write bus in the south band). We cloned it into a new folder with
an empty ``build/`` and ran ``make check``, ``make signoff`` and
``make views`` one after the other, in an environment holding only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM`` and an empty ``HOME``,
as for release 1.0. The machine had 15 cores and 48 GB. The flow stages ran
on 6 threads (``NUM_CORES``), the sign-off runs of ``make check`` on 4 jobs
and those of ``make signoff`` on 10 (``SIGNOFF_JOBS=10``). ``make signoff``
was given ``SIGNOFF_ARGS=--release``, so its two sign-off runs are the
release runs of both levels.

Both levels give SIGNOFF PASS with the release bars, and every own check
of ``make signoff`` passes, ``make targets`` with the partition's routed
utilization included, so ``make signoff`` ended with exit 0. This is the
first release in which the design is signed off as a whole.

Steps
=====

=================  ===================  ==========  =======================================
step               start (UTC)          wall time   result
=================  ===================  ==========  =======================================
``make check``     2026-12-27 11:12:59  16 min      ``check: 8 passed, 0 failed``
``make signoff``   2026-12-27 11:29:08  3 h 38 min  exit 0
``make views``     2026-12-27 15:07:12  1 min       22 files with their manifest
=================  ===================  ==========  =======================================

``make check`` built both levels through placement. ``make signoff`` went on
from there, and its parts took these times:

==============================================  ==============  ==========
part                                            ends (UTC)      wall time
==============================================  ==============  ==========
partition route and its views                   11:50:08        21 min
top route and ECO                               12:22:09        32 min
partition sign-off                              12:30:33        8 min
top sign-off                                    14:50:11        2 h 20 min
own checks                                      15:07:12        17 min
==============================================  ==============  ==========

The build is the same as the one that the second outline's records come
from. The SHA-256 of each database starts with the same 16 digits in both:

===========================  ================  ================
database                     release 1.1       build of 239d34d
===========================  ================  ================
partition ``6_final.odb``    8194760d8e1212cd  8194760d8e1212cd
routed top ``6_final.odb``   1cecc3b9ba2b001b  1cecc3b9ba2b001b
top after its ECO            6f177526c086d274  6f177526c086d274
===========================  ================  ================

The partition's Liberty views of the routed database are equal byte for
byte too.

Sign-off
========

::

    SIGNOFF PASS pcl_lookup: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcl_top: 32 passed; not applicable: rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 348 s
    PASS  lvs          12 of 12 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 8374 s
    PASS  record       18 of 18 items passed, 0 s

The last five lines are the top's. The lock check passed on both levels,
with the locked limits and the locked testbench, and the record check found
every figure of both levels equal to ``runs/signoff.csv``, which the
``--record`` runs of the same build wrote. The top's DRC ran the kit's extra
rule files and took 8,374 s, against 9,366 s in the ``--record`` run.

========================  ============  ============
figure                    pcl_lookup    pcl_top
========================  ============  ============
setup slack, slow         +0.158 ns     +1.662 ns
hold slack, worst corner  +0.019 ns     +0.058 ns
IR drop                   0.061%        0.051%
power                     12.72 mW      62.05 mW
standard-cell area        242,883 um²   182,795 um²
clock skew                0.255 ns      0.352 ns
========================  ============  ============

Own checks
==========

::

    xcheck: PASS, 400 clk and 228 pclk cycles after release, 7 APB reads, no unknown control output
    scan-shift: PASS, 4 chains, 946 cycles
    scan-shift: PASS, 6 chains, 3592 cycles
    views: 22 files in build/views, commit e8841b3
    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed
    PASS  lookup_utilization                49.3% (13354 cells, 242883 um2 over 492939 um2)               50% target, 45% to 55%
    PASS  top_crossing_antenna              0 over, 6 standing up to 220 (transistor gates, 57 rules, top cell pcl_top)
    targets PASS: 19 passed, 0 failed, 8 not limited by the SDC
    flat-timing-negative: the result budget of 0.5 ns fails on every instance as expected
    targets-negative: every check fails on its planted fault

Flat timing gives setup +0.967 ns and hold +0.163 ns at the slow corner and
hold +0.007 ns at the fast corner, with 40 of 40 pin groups within budget at
both corners on every instance. Both corners' reports equal those of the
build of 239d34d line for line, so the per-instance tables in
``doc/flat_timing_instances.rst`` stand for this release.

In ``build/views/manifest.txt`` the final netlists have SHA-1 a4a4eb7152fb
(top) and 0fed63b1c4f5 (partition), as in the build of 239d34d. The GDS
files have SHA-1 bbef3dabf2ad (top) and 7c6358bf9eac (partition). They
differ from that build's only in the time stamps of their library and
structure records. A comparison of every other GDS record gave equal
digests for both files. The SPEF files differ only in their ``*DATE`` line.

``make check`` gave the same function figures as release 1.0: 100% of lines
and branches and 26 of 30 mutants in the partition, 99.3% of lines, 99.2% of
branches and 29 of 30 mutants at the top, 500 keys per 1000 cycles, lookup
latency 26 to 27 cycles and bus latency 6 cycles on both levels. Its
floorplan check reports the partition's utilization at placement as open::

    OPEN  lookup_utilization   39.1% of 0.493 mm2 (target 50%, held to 45 to 55)
    PASS  lookup_macros        A, B, C R0 R270 MX; middle channel 99.8 um (90 to 120); column for B's pins 92.2 um (at least 40)

Open
====

- The tool ran the partition's DRC without the kit's extra rule files, since
  a release of over 10,000 cells leaves them out (its note). The partition's
  third upright route passed them in a ``--record`` run on the same database
  (``lookup_upright_route.rst``). The tool did not check density on either
  level (its note).
- ``lookup_utilization`` stays in ``signoff/pending`` for the figure at
  placement, which ``make check`` judges. ``make targets`` judges the routed
  partition, and it passes there.
