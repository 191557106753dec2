==================
Top fourth route
==================

The fourth route of ``pcl_top`` takes the Metal3 clock estimate of the trial
(``top_fourth_route_trial.rst``) further and mends the clock and hold
misses that the third route left. It was built six times in
``build/top-x4``, each time from the clock tree stage or earlier, with a copy
of ``flow/top`` that is now the flow. The partition is the third route's,
unchanged. No sign-off run has been made on this layout yet. The figures
below come from the flow's logs, ``make flat-timing`` and ``make targets``
on the database after the ECO.

Causes
======

Wire estimate
-------------

The platform's wire table gives Metal2 2.54 and Metal3 1.54 ohm/um, and
clock nets 2.49 ohm/um. ``scripts/wire_rc.py`` on the trial route's DEF and
SPEF (the kit's extraction rules, as in sign-off) finds far less::

    layer      kind     nets   ohm/um    fF/um
    Metal2     signal    825    0.651    0.101
    Metal3     clock      34    0.650    0.170
    Metal3     signal    404    0.588    0.185
    Metal4     signal    507    0.695    0.077
    Metal5     signal     50    0.577    0.159
    all        signal           0.783    0.148   length-weighted over 1362382 um

The tree was therefore balanced on long branches that the estimate made 0.3
to 0.6 ns slower than extraction: the strip chains, the partition clock
pins and the frame registers beside the outer partitions. On the trial's
routed database its Metal3 estimate put ``u_lookup3/clk`` at 3.02 ns and the
east strip's registers at 4.77 ns, extracted 2.40 and 4.26 ns. With the
extracted figures the same points estimate at 2.69 and 4.33 ns. ``flow/top/parasitics.tcl`` now sets the layers and the signal and
clock wires to these figures for every estimate of the top.

Remote registers
----------------

``u_frame.frame_start[0]`` and ``[3]`` sit beside the outer partitions, about
1.5 mm from any other register on the tree. The tree reached them from a
leaf 2 mm away through a wire repeater, and they came 0.36 and 0.54 ns after
the registers' mean. ``cts.tcl`` now takes any register more than 0.15 ns
after the mean off the tree and feeds it from the nearest clock net early
enough, with ``sg13g2_buf_4`` stages beside it until it is within 0.1 ns of
the mean. In the last build both frame registers hang off the strip chains
under the partitions (15 and 12 buffers).

Partition clock pins
--------------------

With the new estimate the tree left ``u_lookup3/clk`` at the end of a 2 mm
unbuffered wire. The partition's clock net adds 0.13 pF behind the pin and
splits at once into its register and macro trees, so flat timing saw 0.87
ns of slew at both internal roots at the fast corner, and a hold path inside
``u_lookup3`` missed by 0.058 ns. The view's insertion delay is a fixed
figure and does not see this. Each partition clock pin now gets an
``sg13g2_buf_16`` beside it, and a partition whose registers (pin arrival
plus the view's 1.73 ns insertion) come before the top registers' mean gets
delay buffers ahead of that driver. The partitions are matched 0.08 ns
early at the slow corner, since their paths hold more wire than the
registers' tree and came 0.12 to 0.15 ns later against it at the fast
corner. ``u_lookup2``'s pin comes 0.24 ns after its target on the estimate
and gets no delay.

Partition views and hold
------------------------

The views carry the late table of every arc. Flat, the path from
``u_lookup3``'s clock pin driver to ``pbw_out_ctrl[22]`` takes 1.73 ns at
the slow corner on the early derate, where the view gives 2.02 to 2.05 ns
before derate. The top's hold repairs after the tree and in the ECO now scale the
partitions' early cell delays by 0.88 on top of the 0.95 derate, and the
constraints are read again as written afterwards. With 0.92 the same path
still missed hold flat by 0.046 ns.

Partition input slew
--------------------

The views also give each input a fixed setup and hold figure, taken with
the partition's own input driver. ``test_mode`` reached ``u_lookup3`` through a
``sg13g2_buf_2`` driving 0.54 pF, at 1.69 ns of slew, and the partition's
input buffer then took 0.97 ns, so the test group missed its setup flat by
0.48 ns. Repair at placement now aims 75% below the cells' 2.5 ns slew limit
in place of 40%. It added 751 buffers in 214 nets.

Strip matching
--------------

A build that moved the west strip's target by 0.05 ns came out 0.39 ns
early. The tap search stopped as soon as the tap that it wanted had been
tried, after as few as two tries, and a chain laid from a tap at another
place on the trunk changes length, so the tap nearest in arrival was often
not the best. The search now takes the untried tap nearest the arrival that
the last try asks for, and keeps the best of eight. Both strips then matched within 0.02 ns. Both strips are
also clocked 0.2 ns early, the east one newly, since ``u_lookup3``'s
outputs into it may change at the partition's mean arrival.

ECO antenna
-----------

In the last build one net stayed over the antenna rule after both of the
ECO's diode rounds (``scan_hop_3_net`` at ``scan_hop_4/A``, Metal2 ratio 466
against 200, with two diodes). In the ECO's second round a buffer among the
gates over the rule is now also resized to ``sg13g2_buf_16``, whose input
gate is 4.6 times that of ``sg13g2_buf_4``.

Builds
======

======  ==========================================  =========  =================  ================  ===================
build   change                                      hold bufs  flat hold, slow    flat hold, fast   top skew slow/fast
======  ==========================================  =========  =================  ================  ===================
trial   Metal3 clock estimate                       563        -0.081             -0.035            1.157 / 0.579
A       extracted wire figures, remote registers,   881        +0.048             -0.058            0.386 / 0.147
        partition derate 0.92
B       partition clock pin drivers                 723        +0.077             +0.012            0.385 / 0.155
C       slew margin 75%, east strip 0.2 ns early    620        +0.128             +0.012            0.553 / 0.239
D       west strip 0.2 ns early, partitions         n/a        n/a                n/a               stopped at route
        0.08 ns early, remote within 0.1 ns
E       tap search mended                           621        -0.046             +0.008            0.413 / 0.146
F       partition derate 0.88                       639        +0.027             +0.012            0.484 / 0.196
G       ECO resizes a buffer over the antenna rule  639        +0.027             +0.012            0.488 / 0.198
======  ==========================================  =========  =================  ================  ===================

The pin groups over their budget in each build, from flat timing:

- A: ``u_lookup3`` bus outputs early (-0.272 ns against 0) and test inputs
  (setup +0.015 ns, used 7.524 against 7.2) at the slow corner, and
  ``u_lookup3`` header and control inputs at the fast corner.
- B: test inputs of ``u_lookup2`` and ``u_lookup3`` (setup -0.144 and -0.478
  ns) and ``u_lookup3`` bus outputs early at the slow corner, ``u_lookup3``
  control inputs early (-0.013 ns) at the fast corner.
- C: none at the slow corner. At the fast corner ``u_lookup1`` test inputs
  early (-0.048 ns), ``u_lookup3`` header (-0.227 against -0.2) and control
  inputs (-0.068 ns).
- D was stopped during detailed routing, since its west strip had come
  0.39 ns early at the tree stage (see Strip matching).
- E: ``u_lookup3`` bus outputs (hold -0.046 ns) at the slow corner,
  ``u_lookup1`` test inputs early (-0.029 ns) at the fast corner.
- F and G: ``u_lookup3`` bus outputs early (-0.155 ns against 0) at the slow
  corner, ``u_lookup1`` test inputs early (-0.073 ns) at the fast corner.

Build F left one net over the antenna rule after the ECO
(``scan_hop_3_net``, see above), and G is F's route with the ECO that mends
it. The antenna counts of the earlier builds were not read.

Result
======

Build G against the third route, both after their ECO:

==========================================  ================  ================
figure                                      third route       fourth route
==========================================  ================  ================
synthesis to routed GDS, 6 threads          78 min            about 15 min
hold buffers after the tree                 1,407             639
global route overflow                       1,582             0
standard-cell area after the ECO            201,456 um²       190,864 um²
top register skew, slow / fast              1.328 / 0.622     0.488 / 0.198
flat setup, slow                            +1.080 ns         +0.943 ns
flat hold, slow / fast                      +0.104 / -0.017   +0.027 / +0.012
flat pin groups within budget, slow / fast  39 / 40           39 / 39
antenna nets after the ECO (flow's check)   0                 0
==========================================  ================  ================

The committed flow rebuilt G from synthesis to the ECO's GDS in 20 minutes,
with the same DEF and netlist. The scan shift simulation passes through every
chain of its final netlists (``make scan-shift-run`` on them, 4 chains of the
partition and 6 of the top).

What is open
============

- Two pin groups miss their early budget: the bus outputs of ``u_lookup3``
  into the east strip at the slow corner (-0.155 ns against 0), where hold
  on the same paths passes flat (+0.027 ns),
  and the test inputs of ``u_lookup1`` at the fast corner (-0.073 ns), whose
  hold passes flat by 0.16 ns. Both are budget bounds, which are not
  revised again.
- The top's register skew passes with 12 ps to spare at the slow corner.
  The chains' stages still differ from extraction by up to 0.04 ns each,
  with the layers that the router gives them.
- No sign-off run has been made on this layout. The deck's ``extra0`` and
  ``extra4`` had not finished after five hours on the third route
  (``signoff_top_eco.rst``).
