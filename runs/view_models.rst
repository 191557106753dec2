==============================================
Views from each corner's own timing
==============================================

The boundary build's view check (``make view-check``,
``runs/top_boundary_route.rst``) found the late views optimistic against
flat timing on every setup check of ``pcl_lookup`` (by up to 0.990 ns at the
slow corner), on most late clock-to-output arcs and on some hold checks of
both levels. This record gives the cause, the fix (commits e5dfb17, 74bc7ae
and ad15150) and the check on main's build after it.

Cause
=====

One path shows it: ``u_write_engine.wr_macro[0]`` at the top to
``u_lookup0/u_lookup_engine.addr_q[10]``, whose setup figure in
``pcl_lookup_slow.lib`` was 1.036 ns (fall) against 2.026 ns flat. It was
read in three sessions at the slow corner: the flat design (both routed
netlists and the slow extraction of each level), the partition alone with the
kit's libraries and the slow extraction, and the same with
``write_timing_model``.

- **Input transition.** The top's ``place4142`` (``sg13g2_buf_8``) drives
  1.04 pF to the four partitions, and ``wr_macro[0]`` reaches
  ``u_lookup0/hold6597`` with a 1.09 ns transition. The delay cell then takes
  1.137 ns, against 0.725 ns from a sharp input. ``write_timing_model`` takes
  every check at the session's input transition, which is none once the
  constraints' driving cells are left out, and writes one figure however
  slowly the top's net switches. A model written with a 1.09 ns input
  transition gave 1.811 ns for the same check, against 1.390 ns.
- **Extraction and libraries.** ``generate_abstract`` reads the flow's
  nominal ``6_final.spef`` at every corner, the flow platform's copy of the
  standard cells and the constraints' driving cells, while flat timing and
  sign-off take 12% more capacitance at the slow corner and the kit's
  libraries. ``write_timing_model`` in a session with the slow extraction,
  the kit's libraries and no driving cell gave 1.390 ns for the same check.
- **Derates.** ``write_timing_model`` sets the session's derates aside: the
  model was the same with the constraints' 5% derates and without them,
  while the session's own timing of the path gave 1.604 ns with them.
- **Pin capacitance.** Each pin's capacitance also came from the nominal
  extraction (``hdr_data[110]``: 0.0490 pF, against 0.0554 pF at the slow
  corner), so the top's drivers saw too little load in place.

Across all 1080 setup rows the margin was -0.48 ns on average where the
input's transition in place was under 0.2 ns, and down to -0.99 ns above
1 ns. The late
clock-to-output failures came mostly from the next partition's setup check
at the end of the same path: the check compares slacks through a pin, and
``u_lookup2/scan_out[0]`` ends at ``u_lookup3/scan_in[0]``, whose delay cell
takes 1.410 ns from a 1.47 ns transition.

Fix
===

``flow/views/late_model.tcl`` keeps ``write_timing_model``'s pins and arcs
and refills every figure from the session's own timing, with the corner's
extraction, the derates and no driving cell:

- clock-to-output arcs from the maximum paths at each load point, with the
  clock at 0.15 ns at its pin, which the clock pin now carries as its
  ``max_transition``;
- setup and hold checks as tables over the input's transition (0, 0.1, 0.25,
  0.5, 1.0, 1.6 and 2.5 ns), setup against a sharp clock and hold against a
  clock at 0.15 ns, each also measured halfway between its points and raised
  where the timer's linear interpolation would fall below the midpoint (by
  up to 0.0115 ns at the top, 0.0065 ns in the partition);
- each pin's capacitance from its extracted net;
- a check arc with no path at either edge is left out (``presetn``'s hold
  against ``clk`` and ``rst_n``'s against ``pclk``, whose paths are false for
  hold).

The early generator takes the pin capacitance too, the smaller over the
transitions. The partition's views read the kit's libraries, which flat
timing and sign-off read, and not the flow platform's older copy of the
standard cells (revision 0.1.3 against 0.1.4). The view check's top sweep
loads each side with its own view's pin capacitance, its port requirement
takes one edge (``-from`` with ``-rise_from`` had taken both), and it counts
a ``set_max_delay`` bound as the check that it replaces, as the generator
does, through the same procedure.

Each corner's views now take about 14 minutes for the partition and
25 minutes for the top, so the three corners of each level run side by side.

Build of main
=============

Main's build (commit ad15150, ``NUM_CORES=4``) ran ``make eco-top``, which
rebuilt the partition (its database equal to release 1.2's, SHA-256
31f5a2c86049ade2), its views and the whole top, since the partition's views
are inputs of every top stage, then ``make views-run``, ``make flat-timing``
and ``make view-check``. The partition's views equal, but for the library's
name, those written outside make on the same database while the generator
was tried.

View check, worst margin by arc type over every pin and instance, with a
negative margin an optimistic view (``scripts/flat_timing/view_summary.py``
on the run's tables):

==========  ======  =====  ===============  ====  ======  ==========
level       corner  view   arc              arcs  failed  worst (ns)
==========  ======  =====  ===============  ====  ======  ==========
pcl_lookup  slow    late   clock to output  630   0       +0.158
pcl_lookup  slow    early  clock to output  630   0       +0.116
pcl_lookup  slow    both   hold check       1078  0       +0.030
pcl_lookup  slow    both   setup check      1080  0       +0.021
pcl_lookup  fast    late   clock to output  630   0       +0.085
pcl_lookup  fast    early  clock to output  630   0       +0.049
pcl_lookup  fast    both   hold check       1078  0       +0.031
pcl_lookup  fast    both   setup check      1080  0       +0.004
pcl_top     slow    late   clock to output  744   0       +0.071
pcl_top     slow    early  clock to output  744   0       -0.000
pcl_top     slow    both   hold check       1942  0       +0.071
pcl_top     slow    both   setup check      1946  0       +0.000
pcl_top     fast    late   clock to output  744   0       +0.042
pcl_top     fast    early  clock to output  744   0       -0.000
pcl_top     fast    both   hold check       1942  0       +0.042
pcl_top     fast    both   setup check      1946  0       +0.000
==========  ======  =====  ===============  ====  ======  ==========

Before the fix, on the boundary build's databases (``top_boundary_route.rst``):

==========  ======  =====  ==========================  ====  ======  =============
level       corner  view   arc                         arcs  failed  worst (ns)
==========  ======  =====  ==========================  ====  ======  =============
pcl_lookup  slow    late   clock to output             630   584     -0.716
pcl_lookup  slow    early  clock to output             630   0       +0.090
pcl_lookup  slow    both   setup check                 1080  1080    -0.990
pcl_lookup  slow    both   hold check                  1078  4       -0.084
pcl_lookup  fast    late   clock to output             630   584     -0.248
pcl_lookup  fast    early  clock to output             630   0       +0.001
pcl_lookup  fast    both   setup check                 1080  1080    -0.330
pcl_lookup  fast    both   hold check                  1078  411     -0.103
pcl_top     slow    late   clock to output             744   744     -0.319
pcl_top     slow    early  clock to output             744   2       -0.004
pcl_top     slow    both   setup check                 1942  1942    -1.721
pcl_top     slow    both   hold check                  1942  1503    -0.297
pcl_top     fast    late   clock to output             744   744     -0.154
pcl_top     fast    early  clock to output             744   2       -0.002
pcl_top     fast    both   setup check                 1942  1942    -0.564
pcl_top     fast    both   hold check                  1942  1923    -0.169
==========  ======  =====  ==========================  ====  ======  =============

The top rebuilt with the new views passes the sign-off tool's checks that
were run on it (all but the DRC deck and the function checks):

::

    SIGNOFF PASS pcl_lookup: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  size         2 of 2 items passed, 1 s
    PASS  placement    3 of 3 items passed, 167 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  power        4 of 4 items passed, 256 s
    PASS  constrained  19 of 19 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  lvs          12 of 12 items passed, 1322 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=1.9038e+05 wire_length_um=1.6965e+06 power_mw=62.236 period_ns=11.428 setup_slack_ns=1.0914 hold_slack_ns=0.063465 ...

The first line is the rebuilt partition's own run. The top's lines come from
a ``--record`` run, whose figures are main's rows of ``runs/signoff.csv``.
An earlier run of the top, before the partition's, passed every other check
that it ran (``lock``, ``design``, ``crossings``, ``antenna``, ``grid``,
``rtl``, ``frozen``, ``parasitics``, ``electrical``, ``corners``, ``macros``,
``clocks``, ``gatesim``, ``sdc`` and ``ir`` too) and failed ``lvs`` and
``levels`` only because no run of the partition had judged its rebuilt
GDS.

Its clock tree step gave the test inputs no delay cell (each already
switched 0.1 ns or more after its partition's latest register), and the ECO
found no hold endpoint under its margin. Flat timing meets setup and hold at
both corners (slow +0.988 ns and +0.152 ns, fast hold +0.005 ns) and 40 of
40 pin groups at the fast corner, but 39 of 40 at the slow one::

    u_lookup3  header   out  func   5.000    5.15   -0.15     0.0   0.822    4.567    1.508  FAIL   hdr_ready, hdr_ready

The path runs from ``u_lookup3/u_key_builder.hdr_ready`` through the
partition's ``output1746`` (``sg13g2_buf_1``) to the top's port buffer
``output2682``, also an ``sg13g2_buf_1``, which drives 0.117 pF to
``hdr3_ready`` in 0.696 ns with a 0.737 ns transition. The port's own
constraint is met by 4.567 ns, so the top's repair left the buffer small;
the partition's budget for its header output counts from the partition's
mean clock arrival and has no such slack. The fix belongs to the top: a
larger port buffer, or the budget checked at the top's placement. It is open.
