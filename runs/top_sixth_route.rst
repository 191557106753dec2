=================
Top sixth route
=================

The fifth route left one flat-timing miss at the slow corner, the early bound
of ``u_lookup3``'s bus outputs into the east strip (``top_fifth_route.rst``)::

    u_lookup3  bus   out  func  5.600  1.179  4.421  0.0  -0.142  8.766  0.031  FAIL  (slow)

The nets across a partition's edge were also protected only from the top
side. This route changes both levels, and it was built from synthesis to the
ECO on six threads and judged by ``make flat-timing`` on the ECO result.

Causes
======

- The east strip's clock is matched on placement estimates, 0.2 ns before
  the top registers' mean. Flat, its flops came about 0.27 ns later than
  that, so the bus outputs had to hold 0.142 ns past ``u_lookup3``'s mean,
  where the budget lets them change at the mean. Moving the strip's clock
  (0.45 ns early in trial x5) disturbed ``u_lookup3``'s own clock, and extra
  hold margin at the strip (x6, x8, x9) gave every bit a second buffer and
  overflowed global routing there.
- The partition's abstract has no antenna figures, so the top's router saw
  no gate behind a partition input, and the partition's own run saw none of
  the top's metal. The top put a diode beside each partition input outside
  the partition (1,300 cells on the fifth route).

Changes
=======

- Partition (its fourth route): ``flow/lookup/input_diodes.tcl`` puts an
  ``sg13g2_antennanp`` beside each of the 253 non-bus input pins before
  global routing. The 288 bus inputs already had one beside their port
  buffers. The route is clean (0 router violations, 0 antenna nets).
- Top, ``flow/top/antenna.tcl``: diodes only beside top gates that a
  partition drives (385), none at partition inputs.
- Top, ``flow/top/cts.tcl`` (BUS INTO THE EAST STRIP): an
  ``sg13g2_dlygate4sd2_1`` beside each top load of a partition's bus output,
  289 cells (the east strip's 288 flops and its clock gate). The cell gives
  0.36 ns at the slow corner and 0.17 ns at the fast, and the paths had
  4.4 ns of setup margin. One cell per bit, unlike a hold margin, adds no
  second buffer, and global routing ended with no overflow.

First build
===========

The first build met every bound at the slow corner, the bus outputs with
0.131 ns to spare, but missed one at the fast corner::

    u_lookup1  test  in  free  7.200  5.137  2.063  0.0  -0.019  4.558  0.321  FAIL  (fast)

The PARTITION TEST INPUTS rule of the fifth route timed ``test_mode`` at the
partition pin, 2.061 ns against the latest register's 2.011 ns, and added
no delay cell. Flat timing takes the early time at the driver outside the
partition, before the wire to the pin. The rule now takes it at the driver
too.

Second build
============

With the rule at the driver, ``u_lookup1/test_mode`` measured 2.013 ns
against 2.011 ns and again got no delay cell, and flat timing put its early
time 0.020 ns after the partition's mean at the fast corner. Global route
ended with no overflow, and the ECO added or changed 32 cells, 28 of them
hold buffers. Flat timing meets every pin group at both corners::

    flat-timing slow: PASS, 15 checks, 0 failed
    flat-timing fast: PASS, 15 checks, 0 failed

Worst of the four instances, in ns from each instance's mean arrival:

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

=======================  ==============  ==============
figure                   fifth route     sixth route
=======================  ==============  ==============
flat setup, slow         +1.053 ns       +0.998 ns
flat hold, slow          +0.031 ns       +0.137 ns
flat hold, fast          +0.012 ns       +0.018 ns
pin groups, slow         39 of 40        40 of 40
pin groups, fast         40 of 40        40 of 40
``u_lookup3`` bus out,   -0.142 ns       +0.125 ns
early, slow
partition setup          +0.418 ns       +0.358 ns
partition hold           +0.007 ns       +0.023 ns
=======================  ==============  ==============

The partition figures are the sign-off tool's (``--record`` run on the fourth
partition route, SIGNOFF PASS).

Open
====

- ``u_lookup1/test_mode`` passes its early bound at the fast corner by
  0.020 ns, and the rule that guards it compares against the partition's
  latest register on placement estimates. The margin rests on flat timing
  alone.
- The top's clock matching still runs on placement estimates. The east
  strip's error is now covered by the delay cells, not removed.
