===================================
Partition route with SRAM B upright
===================================

The partition on its second outline (``runs/lookup_upright_place.rst``, trial
4, 1503.36 x 1360.80 um) went through the clock tree, routing and sign-off
three times. Each route ran ``make route-lookup`` on 6 threads in
``build/lookup`` and was judged by ``signoff run signoff/pcl_lookup.toml``.

Pin route trial
===============

B's pins face a column whose rows stop 20 um short of the pin edge. We
routed B's nets alone on the clocked database of the first route
(``flow/lookup/pin_route_trial.tcl``, ``make pin-route-trial-lookup``). The
trial ran alongside the first full route and finished before that route's
detailed routing began. The
trial removes every net that reaches neither B nor a port, so that the
router meets B's nets, the port nets and every placed cell, the clock tree
and hold buffers included. It ran on 3 threads on the database of trial 4::

    [INFO FLW-0981] Pin route trial: 1208 nets of B and the ports kept.
    [INFO FLW-0955] Detailed route: 263 TopMetal1 guides removed.
    [INFO FLW-0982] Pin route trial: 0 violations.

The detailed router took 40 iterations (3 min 35 s). From the fifth to the
ninth iteration 41 shorts stayed on Metal5, all between neighbouring bus
input pins where they end at C's east edge (see below), and they cleared
later. B's own nets had none.

First route
===========

The first full route stopped before detailed routing::

    [ERROR DRT-0155] Guide in net pbw_out_ctrl[0] uses layer TopMetal1 (12) that is outside the allowed
    routing range [Metal2 (4), Metal5 (10)] with via access on [Metal1 (2)].

Each east bus pin lies in one gcell with its port buffer. The global router
then gives the net a guide on every layer up to the one above the pin, which
is TopMetal1, listed with no capacity so that Metal5 over the macros stays
routable. Moving the buffers 16 um west left 98 such guides, and a global
route with Metal5 as the top layer overflowed by 30,940 over the macros.
``flow/lookup/detail_route.tcl`` now removes the TopMetal1 guides (263) before
detailed routing. Every such net keeps its guides on Metal1 to Metal5.

With that, the route finished with no violation in 14 min 20 s. Up to the
fifth iteration, 72 shorts on Metal5 lay between neighbouring bus inputs
(for example ``pbw_in_ctrl[9]`` and ``pbw_in_ctrl[10]`` at x 781 um): two of
the three tracks a row are adjacent, and both bits drop a via at the end of
their pin shape. The router staggered them by the end.

Sign-off failed on hold alone (the DRC was stopped unfinished once the
cause was clear)::

    FAIL  slack        38 of 39 items passed, 101 s
        fail hold/func/fast_1p32V_m40C: -0.063816 ns (at least 0), hdr_last to u_key_builder.extract_q$_DFF_PN0_/D;
        2 of 3775 endpoints miss, by 0.09284 ns in all

The header inputs may arrive 0.2 ns before the registers' mean, and their
paths into the key builder are an input buffer and two gates. The repair at
global route left 0.05 ns, and extraction took more than that. The clock
tree repair and the repair at global route now take the header inputs 0.15
ns earlier (``flow/lookup/cts.tcl``), and ``post_global_route.tcl`` reads the
constraints again as written.

The worst setup path was ``hdr_valid`` to the enable of
``u_key_builder.g_group[5].u_gate`` through an ``sg13g2_nor3_1`` at 1.395 ns of
slew, +0.114 ns, the same structure as on the first outline's third route.

Second route
============

Hold passed, and setup failed on one path::

    fail setup/func/slow_1p08V_125C: -0.057492 ns (at least 0), hdr_first to
    u_key_builder.g_group[0].u_gate.u_cell/GATE; 1 of 3778 endpoints miss

Hold repair had put an ``sg13g2_dlygate4sd3_1`` (0.977 ns) on ``hdr_first``,
the input of that clock-gate enable, with no setup margin. The flow now
repairs with ``SETUP_SLACK_MARGIN = 0.2``, so that setup repair aims 0.2 ns
above zero and hold repair inserts no buffer that takes a path below that.

Every other check that had finished passed: lock, design, structure,
placement, antenna, equivalence, grid, crossings, RTL, macros, bench,
coverage, parasitics, corners, electrical, clocks, constraints, exceptions,
SDC, gate simulation, routing and power. The run was stopped before IR, LVS,
mutants and DRC, since the route was to be built again.

Third route
===========

With the setup margin the third route passed sign-off whole, with the kit's
extra DRC rule files included (``signoff run signoff/pcl_lookup.toml -j 6
--record``, 870 s)::

    PASS  slack        39 of 39 items passed, 404 s
    PASS  ir           2 of 2 items passed, 511 s
    PASS  lvs          10 of 10 items passed, 561 s
    PASS  drc          3 of 3 items passed, 870 s
    SIGNOFF PASS pcl_lookup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is ``hdr_first`` to the enable of
``u_key_builder.g_group[0].u_gate``, +0.158 ns, through an
``sg13g2_a21oi_1`` at 0.846 ns of slew. The worst hold path is
``frame_start`` to ``u_lookup_engine.phase_q[0]``, +0.019 ns at the fast
corner.

The grid check of this build, after the grid stage::

    Grid: B VDD!        68 Metal4 lines, stacks a line 64 x1, 4 x9, 0 without
    Grid: B VDDARRAY!   64 Metal4 lines, stacks a line 64 x8, 0 without
    Grid: B VSS!        68 Metal4 lines, stacks a line 68 x8, 0 without
    Grid: VDD 179 rail segments, 0 without a stack; 47 in the bus band, the least fed with 10 stacks
    Grid: VSS 180 rail segments, 0 without a stack; 48 in the bus band, the least fed with 9 stacks

Each of B's 64 short ``VDD!`` segments has one stack, from the power strap at
x 885.40 um inside the strip (876.66 to 915.49 um). The static IR drop is
0.061% against the partition's 2.0%.

=======================  ===========  ===========  ===========  ============
figure                   first route  second       third        first outline
=======================  ===========  ===========  ===========  ============
setup, slow              +0.114 ns    -0.057 ns    +0.158 ns    +0.358 ns
hold, worst corner       -0.064 ns    met          +0.019 ns    +0.023 ns
cell area                n/a          n/a          242,883 um²  234,907 um²
utilization (routed)     n/a          n/a          49.3%        32.2%
IR drop                  n/a          n/a          0.061%       0.106%
clock skew               n/a          n/a          0.255 ns     0.220 ns
clock insertion          n/a          n/a          1.81 ns      1.85 ns
die area                 2.046 mm²    2.046 mm²    2.046 mm²    2.273 mm²
=======================  ===========  ===========  ===========  ============

The first outline's figures are release 1.0's. Utilization is the project's
own check on the routed database (13,354 cells, 242,883 um² over 492,939
um² of free area), within the band of 45% to 55%. At placement it is 39.1%,
where ``make check`` judges it (see the pending list).

Not checked
===========

- The kit's DRC did not check density (the tool's note).
- The pin route trial ran first on the first route's clocked database. We
  ran it again (``make pin-route-trial-lookup``, 6 threads) on the third
  route's clocked database, which has that route's clock tree and hold
  repair: again 1208 nets, 0 violations after 40 iterations (3 min 50 s),
  with the same Metal5 shorts at the bus inputs on the way.
- The trial fails when violations remain. Cut to its first iterations
  (``LOOKUP_TRIAL_ITERATIONS=1``), it ended with 161 violations and exited
  non-zero (``Pin route trial: 161 violations.``).
