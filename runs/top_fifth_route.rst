=================
Top fifth route
=================

Flat timing on the fourth route missed two early budget bounds
(``top_fourth_route.rst``)::

    u_lookup3  bus   out  func  5.600  1.205  4.395  0.0  -0.155  8.778  0.027  FAIL  (slow)
    u_lookup1  test  in   free  7.200  5.134  2.066  0.0  -0.073  4.657  0.160  FAIL  (fast)

Both are checks of the top against the partition's constraints, not of the
paths themselves: hold passes flat on both. Each trial below used a copy of
``flow/top`` in ``build/explore``, was built from synthesis to the ECO on
six threads, and was judged by ``make flat-timing`` and ``make targets`` on
its ECO result.

Causes
======

- ``test_mode`` reaches ``u_lookup1``, the partition nearest its port,
  through the input buffer alone. At the fast corner it arrived 1.876 ns
  after the clock source, with ``u_lookup1``'s registers at a mean of
  1.860 ns (flat), and the partition's test budget takes no input earlier
  than that mean. The top's hold repair sees only the view's hold figure for
  the pin (0.356 ns after the clock pin), so nothing asked for delay there.
- The east strip captures ``u_lookup3``'s bus outputs. The partition's bus
  stage sits behind its own clock gate and tree, about 0.2 ns after the
  partition's mean, and the view's clock-to-output carries that. Repaired
  against the view, the paths pass hold flat by 0.027 ns, but counted from
  the partition's mean, as the budget counts, they are 0.155 ns short.

Trials
======

=====  ==========================================================  =========  ============  ==============  ==============
trial  change                                                      overflow   hold buffers  flat, slow      flat, fast
=====  ==========================================================  =========  ============  ==============  ==============
x5     test inputs held to the partition's latest register at      0          620           40 of 40        37 of 40
       the fast corner; east strip matched 0.45 ns early
x6     test inputs as x5; east strip 0.2 ns early, its clock pins  2,123      1,240         stopped at      n/a
       0.25 ns more hold uncertainty for the repairs                                        detailed route
x7     test inputs as x5 only                                      0          639           39 of 40        40 of 40
x8     as x7, and 0.17 ns more hold uncertainty at the east strip  2,124      1,198         stopped after   n/a
                                                                                            global route
x9     as x7, and 0.12 ns more hold uncertainty at the east strip  2,773      1,211         stopped after   n/a
                                                                                            global route
=====  ==========================================================  =========  ============  ==============  ==============

- x5 met every bound at the slow corner, the east strip bound with 0.345 ns
  to spare. At the fast corner ``u_lookup3``'s inputs came too early
  (header -0.271 ns against -0.2, control -0.089, test -0.041), because its
  registers moved from 0.092 to 0.265 ns after the top's mean. The long wire
  from the tree leaf at x = 4.5 mm to ``u_lookup3``'s clock buffers (2 mm
  along the top row of the spine) came out with 0.533 pF extracted, against
  0.381 pF on the fourth route with the same resistance. The strip's
  repeater chain, now tapped elsewhere on the trunk, runs beside it in that
  row. The placement estimate does not see the coupling, so the partition
  clock matching could not allow for it.
- x6 doubled the hold buffers. The second buffer of each of the 288 bus
  bits crowded the east strip where the bus band enters it (x from 6.81 to
  6.86 mm), global routing ended with 2,123 overflow, and detailed routing
  was stopped with 3,752 violations after its second pass.
- x8 and x9 asked for less margin at the strip, enough for the slow corner
  alone. The uncertainty holds at every corner, and the fast corner's paths
  had only 0.03 ns of hold to spare, so each bit again took a second buffer
  and global routing overflowed at the strip. Both were stopped there.
- x7 keeps only the test input rule. One delay cell went in front of
  ``u_lookup1/test_mode``, and no other partition test input needed one.
  Its flat rows::

      u_lookup1  test  in   free  7.200  ...  PASS  (fast, early now above 0)
      u_lookup3  bus   out  func  5.600  1.179  4.421  0.0  -0.142  8.766  0.031  FAIL  (slow)

  Top register skew 0.465 ns (slow) and 0.170 ns (fast), against 0.488 and
  0.198 ns on the fourth route.

Result
======

x7 is the flow (``flow/top/cts.tcl``, PARTITION TEST INPUTS), and ``make
eco-top`` rebuilt it as the fifth route. The east strip bound stays open in
``signoff/pending`` with its figure. It is an early bound of the budget,
while hold on the same paths passes flat, and the three ways tried (the
fourth route's 0.2 ns strip advance, x5's 0.45 ns, and the hold margins of
x6, x8 and x9) each missed it or broke something else.
