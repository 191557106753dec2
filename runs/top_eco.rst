==============
Top ECO, first
==============

``make eco-top`` ran ``flow/top/eco.tcl`` on the database and extraction of
the top's third route and finished with the flow's final report and GDS in
``build/top-eco``. It took 24 min 53 s on 6 threads.

What it did
===========

The ECO reads the design in each mode as sign-off does, with scan enable and
test mode held. From its log::

    ECO, functional mode before repair
    worst slack max 1.043
    worst slack min -0.048
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0035] Found 3 fanout violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO, shift mode before repair
    worst slack min 0.079
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0990] ECO, shift mode: 0 endpoints below the hold margin got a delay cell each.
    [INFO FLW-0990] ECO, func mode: 0 endpoints below the hold margin got a delay cell each.
    ECO, functional mode after repair
    worst slack max 1.056
    worst slack min 0.081
    [INFO FLW-0991] ECO: 24 new or changed cells, 46 nets to route again.

The route's report held no short with a partition, so no repeater was moved.
The detailed router took the 46 nets to 0 violations. The antenna check then
found 7 nets, and one round of repair with a detailed route left 11.

A trial of the same script on the second route's database, before this run,
showed that an extraction inside the ECO session rewrites the wires in a form
that the detailed router rejects (DRT-1010, non-orthogonal wires), so the ECO
reads the route's own SPEF. The trial's antenna check found 13 nets, and
three rounds of repair, about 12 minutes each, left 3, 8 and 6.

Sign-off
========

``signoff run signoff/pcl_top_eco.toml -j 5`` was started whole, in both
modes at every corner, beside the routed top's run. The kernel killed it for
memory after 28 minutes, when its own process held 21 GB::

    Out of memory: Killed process 28174 (python3) total-vm:26135308kB, anon-rss:20954980kB

By then every check had reported but IR drop, DRC and LVS, which have not
been run on the ECO's layout. The figures of the checks that ran:

==========================================  ==================  ==================
figure                                      routed top          after the ECO
==========================================  ==================  ==================
setup slack, slow corner                    +0.812 ns           +0.846 ns
hold slack, fast corner                     -0.060 ns (4 ends)  +0.075 ns
hold slack, typical corner                  -0.003 ns (1 end)   +0.150 ns
pins over the slew limit, slow corner       5                   2
worst pin slew, slow corner                 1.768 ns            1.768 ns
antenna nets                                6                   11
frozen (logic, clock tree, pins, outline)   n/a                 passes
==========================================  ==================  ==================

The two pins left are ``A_ADDR[0]`` and ``A_ADDR[1]`` of
``u_resolve.u_final_ram.u_macro``. ``A_ADDR[0]`` is driven by
``hold5938``, an ``sg13g2_dlygate4sd3_1`` that the flow's hold repair put on
the address path, into 0.18 pF of route::

    sg13g2_dlygate4sd3_1 hold5938 (.A(net4566), .X(net5937));
    *D_NET *9180 0.181532

Repair in the ECO found 8 slew violations and mended the others, but left
these nets. The delay cells have no stronger size. The next ECO gives each
macro input that a delay cell drives a buffer at the pin, and leaves out its
antenna round, which made the count worse here.

Trials after the run
====================

Two trials in ``build/top-eco2``, with the ECO script changed and no antenna
round, were checked by ``signoff run ... --only timing,layout,frozen`` only.
Neither change is kept in ``flow/top/eco.tcl``, whose run is the one above.

- A buffer beside each table input that a delay cell drives (50 inputs):
  ``A_ADDR[0]`` came within its limit, and ``A_ADDR[1]`` was left at
  0.733 ns against 0.595 ns. Its driver is an ``sg13g2_buf_2`` 0.145 pF of
  route away, which the ECO's repair_design did not buffer. Our reading is
  that repair judges the slew at the driver, not at the far pin, which has
  not been checked.
  Setup +0.736 ns, hold +0.075 ns, 10 antenna nets, frozen passes.
- A buffer beside each table input whose driver lies more than 50 um away
  (179 inputs, 383 nets routed again): the antenna check after routing found
  17 nets, the 6 bus nets at their hold buffers, 6 nets at the new buffers'
  inputs, 4 at table pins and 1 at a flop. Sign-off then found 11 table pins
  over the slew limit (worst ``A_DIN[26]`` of the final table at 1.412 ns),
  and the frozen check failed on the clock tree, at the action table, where
  one of the new buffers had replaced a tie cell in the pins it lists::

      fail clock_tree: 2 changes: eco_pin_buffer_1147331 (added), u_resolve.u_action_ram.u_macro (was on
      u_resolve.u_action_ram.u_macro_80.L_LO delaybuf_88_clk.X, is on eco_pin_buffer_1147331.X delaybuf_88_clk.X)

  This trial is worse than the run and was stopped after those checks.
