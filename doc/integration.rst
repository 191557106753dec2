==============================
Integration notes for pcl_top
==============================

``pcl_top`` is the Muscidae-PCL classifier as one hardened block in IHP
SG13G2. It runs its core on ``clk`` at 87.5 MHz and its APB registers on
``pclk`` at 50 MHz. It holds four instances of the hardened partition
``pcl_lookup`` in a row under its north edge (``u_lookup0`` to ``u_lookup3``,
west to east) and two SRAMs of its own at mid-spine. It takes four header
streams from the parser, gives one result stream, passes the packet-buffer
write bus from its west edge to its east edge and is programmed over APB.
The behaviour behind the ports is given in the Muscidae-PCL interface
document and the specification. These notes give what chip integration needs
to place, connect, time and test the block.

Every figure below names the run that made it. We quote these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - name used here
     - run
     - files
   * - hand-off database
     - the top after its route and ECO in the build of main after release
       1.1, with spare cells, pin diodes and early views (run record of the
       top's boundary route)
     - ``build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.*``
   * - partition database
     - the routed partition of the same build, the one that the top
       assembles (run record of the partition's boundary route)
     - ``build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.*``
   * - top sign-off
     - ``signoff run signoff/pcl_top.toml`` on the hand-off database with
       every check but the DRC deck (``--only``, ``-j 8``), which was not run
       on this build
     - ``build/signoff/pcl_top-nodrc/report.json`` and ``timing/``
   * - partition sign-off
     - ``signoff run signoff/pcl_lookup.toml`` on the partition database
       (``-j 6 --record``, not a ``--release`` run), SIGNOFF PASS
     - ``build/signoff/pcl_lookup/report.json``
   * - targets run
     - ``make targets`` on the two databases
     - ``build/targets/report.txt`` and ``logs/``
   * - flat timing
     - ``make flat-timing`` on the same build, slow and fast corners, with
       the parasitics of ``make views``
     - ``build/flat-timing/slow``, ``build/flat-timing/fast``
   * - view check
     - ``make view-check`` on the views of ``make views`` of the same build
     - ``build/flat-timing/view-check``
   * - scan shift
     - ``make scan-shift-final`` on the final netlists of the same build
     - ``build/sims/scan-final``

The two databases hold the second outline. The sections Outline and pins,
Clocks, Port timing, Write bus, Resets, Scan and test, Power and Routing over
the block still give the figures of release 1.1's hand-off database (commit
e8841b3), as that release's runs made them. That database differs from this
one in its spare cells, diodes and hold buffers, and has the same floorplan,
pins and constraints. The sections Antennas at the pins, Partition views and
the top's hold repair, Spare cells and What was not checked give the build
of main. Release 1.0 built the
first outline (partition 1670.40 x 1360.80 um, die 6970 x 2170 um) from a
clean clone of commit 884bcf2.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' -55 C models, since the kit has no -55 C
standard-cell library). Positions are in um from the die's south-west
corner, with x east and y north.


Outline and pins
================

The die is 6301.84 x 2170 um. Its width is four partition widths and
288.4 um. The four partitions fill the north part of the die, 30.24 um
apart. The final and action tables are stacked at mid-spine, centred between
the header pins of ``u_lookup1`` and ``u_lookup2``. The outer stages of the
write bus sit in 80 um strips at the west and east edges, level with the
partitions' bus band.

Every signal pin is a rectangle on the die edge, 0.20 um wide along the edge
and 1.00 um deep. All of them are on the south edge on Metal4 except the
write bus, which enters at the west edge and leaves at the east edge on
Metal5, level with the partitions' bus band. The north edge has no pin. The
header and scan pins sit on a 2.40 um pitch (five Metal4 tracks of 0.48 um),
the result pins on 2.88 um and the APB pins on 1.92 um. Each header stream
lies straight below the header pins of its own partition, and
``scan_in[3:0]`` and ``scan_out[3:0]`` below those of ``u_lookup0`` and
``u_lookup3``. ``clk``, ``rst_n``, the test controls and the results enter
west of the SRAM stack. ``pclk``, ``presetn`` and APB enter east of it.

The bus pins lie from y = 897.12 to 1257.48 um, in the partitions' bus band,
which runs from 98.28 to 461.16 um above their south edge. Each bus pin is
level with the pin of ``u_lookup0`` or ``u_lookup3`` that it continues. The
partition takes three bits on each of its 3.78 um rows, so neighbouring bus
pins are 0.42 to 2.52 um apart. Bus bit ``n`` leaves at the east edge at the
same height at which it enters at the west edge.

The tables in this section are generated by ``scripts/doc/pin_map.tcl`` from
the hand-off database, read only::

    openroad -exit -no_init -no_splash scripts/doc/pin_map.tcl

``PIN_MAP_ODB`` names another database. The tables below come from release
1.2's databases (``runs/release_1_2.rst``). In the pin tables, positions are
pin centres along the edge (x on the south edge, y on the west and east
edges), and the pin size is its width along the edge by its depth into the
die. "Cells at the pins" counts the cells on each pin's net inside the block,
which is the load an input presents and the driver behind an output.

.. table:: Outline

   ====  ======  =======  ======  =======  =======  =======
   area  x from  x to     y from  y to     width    height
   ====  ======  =======  ======  =======  =======  =======
   die   0.00    6301.84  0.00    2170.00  6301.84  2170.00
   core  10.08   6291.36  11.34   2158.38  6281.28  2147.04
   ====  ======  =======  ======  =======  =======  =======

.. table:: Macros

   ==================================  ================================  ===========  =======  =======  ======  =======
   instance                            master                            orientation  x from   x to     y from  y to
   ==================================  ================================  ===========  =======  =======  ======  =======
   ``u_lookup0``                       pcl_lookup                        R0           98.88    1602.24  797.58  2158.38
   ``u_lookup1``                       pcl_lookup                        R0           1632.48  3135.84  797.58  2158.38
   ``u_lookup2``                       pcl_lookup                        R0           3166.08  4669.44  797.58  2158.38
   ``u_lookup3``                       pcl_lookup                        R0           4699.68  6203.04  797.58  2158.38
   ``u_resolve.u_action_ram.u_macro``  RM_IHPSG13_1P_1024x64_c2_bm_bist  MX           3005.76  3790.24  11.34   347.80
   ``u_resolve.u_final_ram.u_macro``   RM_IHPSG13_1P_512x64_c2_bm_bist   R0           3005.76  3790.24  468.72  660.06
   ==================================  ================================  ===========  =======  =======  ======  =======

.. table:: Signal pins by interface

   =================  =======  ====  =====  ======  =========  =======  ============  ===========
   interface          dir      bits  edge   layer   from (um)  to (um)  pitch (um)    pin (um)
   =================  =======  ====  =====  ======  =========  =======  ============  ===========
   ``hdr0``           in, out  159   south  Metal4  908.16     1287.36  2.40          0.20 x 1.00
   ``hdr1``           in, out  159   south  Metal4  2441.76    2820.96  2.40          0.20 x 1.00
   ``hdr2``           in, out  159   south  Metal4  3975.36    4354.56  2.40          0.20 x 1.00
   ``hdr3``           in, out  159   south  Metal4  5508.96    5888.16  2.40          0.20 x 1.00
   ``res``            out      43    south  Metal4  2858.88    2979.84  2.88          0.20 x 1.00
   ``apb``            in, out  77    south  Metal4  3812.16    3958.08  1.92          0.20 x 1.00
   ``pbw_in``         in       288   west   Metal5  897.12     1257.48  0.42 to 2.52  0.20 x 1.00
   ``pbw_out``        out      288   east   Metal5  897.12     1257.48  0.42 to 2.52  0.20 x 1.00
   ``clk``            in       1     south  Metal4  2982.72    2982.72  \-            0.20 x 1.00
   ``pclk``           in       1     south  Metal4  3960.00    3960.00  \-            0.20 x 1.00
   ``rst_n``          in       1     south  Metal4  2856.00    2856.00  \-            0.20 x 1.00
   ``presetn``        in       1     south  Metal4  3961.92    3961.92  \-            0.20 x 1.00
   ``scan_en``        in       1     south  Metal4  2853.12    2853.12  \-            0.20 x 1.00
   ``test_mode``      in       1     south  Metal4  2844.48    2844.48  \-            0.20 x 1.00
   ``scan_in[3:0]``   in       4     south  Metal4  1299.36    1306.56  2.40          0.20 x 1.00
   ``scan_in[4]``     in       1     south  Metal4  2850.24    2850.24  \-            0.20 x 1.00
   ``scan_in[5]``     in       1     south  Metal4  3963.84    3963.84  \-            0.20 x 1.00
   ``scan_out[3:0]``  out      4     south  Metal4  5909.76    5916.96  2.40          0.20 x 1.00
   ``scan_out[4]``    out      1     south  Metal4  2847.36    2847.36  \-            0.20 x 1.00
   ``scan_out[5]``    out      1     south  Metal4  3965.76    3965.76  \-            0.20 x 1.00
   =================  =======  ====  =====  ======  =========  =======  ============  ===========

.. table:: Cells at the pins

   =================  =======================================  =================
   interface          cells on the pin nets                    pins with a diode
   =================  =======================================  =================
   ``hdr0``           96 sg13g2_buf_1, 63 sg13g2_buf_2         158 of 159
   ``hdr1``           105 sg13g2_buf_2, 54 sg13g2_buf_1        158 of 159
   ``hdr2``           73 sg13g2_buf_2, 86 sg13g2_buf_1         158 of 159
   ``hdr3``           18 sg13g2_buf_2, 141 sg13g2_buf_1        158 of 159
   ``res``            40 sg13g2_buf_1, 3 sg13g2_tielo          0 of 43
   ``apb``            71 sg13g2_buf_1, 6 sg13g2_dlygate4sd3_1  43 of 77
   ``pbw_in``         288 sg13g2_dlygate4sd3_1                 288 of 288
   ``pbw_out``        288 sg13g2_buf_1                         0 of 288
   ``clk``            2 sg13g2_buf_16                          1 of 1
   ``pclk``           2 sg13g2_buf_16                          1 of 1
   ``rst_n``          sg13g2_dlygate4sd3_1                     1 of 1
   ``presetn``        sg13g2_buf_1                             1 of 1
   ``scan_en``        3 sg13g2_buf_8                           1 of 1
   ``test_mode``      sg13g2_buf_4                             1 of 1
   ``scan_in[3:0]``   4 sg13g2_buf_1                           4 of 4
   ``scan_in[4]``     sg13g2_dlygate4sd3_1                     1 of 1
   ``scan_in[5]``     sg13g2_buf_2                             1 of 1
   ``scan_out[3:0]``  4 sg13g2_buf_1                           0 of 4
   ``scan_out[4]``    sg13g2_buf_2                             0 of 1
   ``scan_out[5]``    sg13g2_buf_2                             0 of 1
   =================  =======================================  =================

.. table:: Signal pins by port

   ==================  ===  ====  =====  ======  =============  ================  ====================
   port                dir  bits  edge   layer   bit 0 at (um)  last bit at (um)  order, pitch (um)
   ==================  ===  ====  =====  ======  =============  ================  ====================
   ``apb_paddr``       in   8     south  Metal4  3812.16        3825.60           rising, 1.92
   ``apb_penable``     in   1     south  Metal4  3827.52        \-                \-
   ``apb_prdata``      out  32    south  Metal4  3829.44        3888.96           rising, 1.92
   ``apb_pready``      out  1     south  Metal4  3890.88        \-                \-
   ``apb_psel``        in   1     south  Metal4  3892.80        \-                \-
   ``apb_pslverr``     out  1     south  Metal4  3894.72        \-                \-
   ``apb_pwdata``      in   32    south  Metal4  3896.64        3956.16           rising, 1.92
   ``apb_pwrite``      in   1     south  Metal4  3958.08        \-                \-
   ``clk``             in   1     south  Metal4  2982.72        \-                \-
   ``hdr0_data``       in   128   south  Metal4  908.16         1212.96           rising, 2.40
   ``hdr0_first``      in   1     south  Metal4  1215.36        \-                \-
   ``hdr0_l3_offset``  in   8     south  Metal4  1217.76        1234.56           rising, 2.40
   ``hdr0_l4_offset``  in   8     south  Metal4  1236.96        1253.76           rising, 2.40
   ``hdr0_last``       in   1     south  Metal4  1256.16        \-                \-
   ``hdr0_ready``      out  1     south  Metal4  1258.56        \-                \-
   ``hdr0_tag``        in   8     south  Metal4  1260.96        1277.76           rising, 2.40
   ``hdr0_tenant``     in   3     south  Metal4  1280.16        1284.96           rising, 2.40
   ``hdr0_valid``      in   1     south  Metal4  1287.36        \-                \-
   ``hdr1_data``       in   128   south  Metal4  2441.76        2746.56           rising, 2.40
   ``hdr1_first``      in   1     south  Metal4  2748.96        \-                \-
   ``hdr1_l3_offset``  in   8     south  Metal4  2751.36        2768.16           rising, 2.40
   ``hdr1_l4_offset``  in   8     south  Metal4  2770.56        2787.36           rising, 2.40
   ``hdr1_last``       in   1     south  Metal4  2789.76        \-                \-
   ``hdr1_ready``      out  1     south  Metal4  2792.16        \-                \-
   ``hdr1_tag``        in   8     south  Metal4  2794.56        2811.36           rising, 2.40
   ``hdr1_tenant``     in   3     south  Metal4  2813.76        2818.56           rising, 2.40
   ``hdr1_valid``      in   1     south  Metal4  2820.96        \-                \-
   ``hdr2_data``       in   128   south  Metal4  3975.36        4280.16           rising, 2.40
   ``hdr2_first``      in   1     south  Metal4  4282.56        \-                \-
   ``hdr2_l3_offset``  in   8     south  Metal4  4284.96        4301.76           rising, 2.40
   ``hdr2_l4_offset``  in   8     south  Metal4  4304.16        4320.96           rising, 2.40
   ``hdr2_last``       in   1     south  Metal4  4323.36        \-                \-
   ``hdr2_ready``      out  1     south  Metal4  4325.76        \-                \-
   ``hdr2_tag``        in   8     south  Metal4  4328.16        4344.96           rising, 2.40
   ``hdr2_tenant``     in   3     south  Metal4  4347.36        4352.16           rising, 2.40
   ``hdr2_valid``      in   1     south  Metal4  4354.56        \-                \-
   ``hdr3_data``       in   128   south  Metal4  5508.96        5813.76           rising, 2.40
   ``hdr3_first``      in   1     south  Metal4  5816.16        \-                \-
   ``hdr3_l3_offset``  in   8     south  Metal4  5818.56        5835.36           rising, 2.40
   ``hdr3_l4_offset``  in   8     south  Metal4  5837.76        5854.56           rising, 2.40
   ``hdr3_last``       in   1     south  Metal4  5856.96        \-                \-
   ``hdr3_ready``      out  1     south  Metal4  5859.36        \-                \-
   ``hdr3_tag``        in   8     south  Metal4  5861.76        5878.56           rising, 2.40
   ``hdr3_tenant``     in   3     south  Metal4  5880.96        5885.76           rising, 2.40
   ``hdr3_valid``      in   1     south  Metal4  5888.16        \-                \-
   ``pbw_in_ctrl``     in   32    west   Metal5  1219.26        1257.48           rising, 0.42 to 2.52
   ``pbw_in_data``     in   256   west   Metal5  897.12         1218.42           rising, 0.42 to 2.52
   ``pbw_out_ctrl``    out  32    east   Metal5  1219.26        1257.48           rising, 0.42 to 2.52
   ``pbw_out_data``    out  256   east   Metal5  897.12         1218.42           rising, 0.42 to 2.52
   ``pclk``            in   1     south  Metal4  3960.00        \-                \-
   ``presetn``         in   1     south  Metal4  3961.92        \-                \-
   ``res_data``        out  32    south  Metal4  2979.84        2890.56           falling, 2.88
   ``res_tag``         out  10    south  Metal4  2887.68        2861.76           falling, 2.88
   ``res_valid``       out  1     south  Metal4  2858.88        \-                \-
   ``rst_n``           in   1     south  Metal4  2856.00        \-                \-
   ``scan_en``         in   1     south  Metal4  2853.12        \-                \-
   ``scan_in[0]``      in   1     south  Metal4  1299.36        \-                \-
   ``scan_in[1]``      in   1     south  Metal4  1301.76        \-                \-
   ``scan_in[2]``      in   1     south  Metal4  1304.16        \-                \-
   ``scan_in[3]``      in   1     south  Metal4  1306.56        \-                \-
   ``scan_in[4]``      in   1     south  Metal4  2850.24        \-                \-
   ``scan_in[5]``      in   1     south  Metal4  3963.84        \-                \-
   ``scan_out[0]``     out  1     south  Metal4  5909.76        \-                \-
   ``scan_out[1]``     out  1     south  Metal4  5912.16        \-                \-
   ``scan_out[2]``     out  1     south  Metal4  5914.56        \-                \-
   ``scan_out[3]``     out  1     south  Metal4  5916.96        \-                \-
   ``scan_out[4]``     out  1     south  Metal4  2847.36        \-                \-
   ``scan_out[5]``     out  1     south  Metal4  3965.76        \-                \-
   ``test_mode``       in   1     south  Metal4  2844.48        \-                \-
   ==================  ===  ====  =====  ======  =============  ================  ====================

.. table:: Supply pins

   ===  =========  ======  =========  ==========  ================  ===============================  ==========
   net  layer      shapes  direction  width (um)  x (um)            y of first and last centre (um)  pitch (um)
   ===  =========  ======  =========  ==========  ================  ===============================  ==========
   VDD  TopMetal2  36      east-west  10.00       10.08 to 6291.36  56.34 to 2156.34                 60.00
   VSS  TopMetal2  36      east-west  10.00       10.08 to 6291.36  26.34 to 2126.34                 60.00
   ===  =========  ======  =========  ==========  ================  ===============================  ==========

.. table:: Supply shapes of the top cell

   ===  =========  ===========  ==========  ======  =====  ================  ==============
   net  layer      direction    width (um)  shapes  lines  usual pitch (um)  all steps (um)
   ===  =========  ===========  ==========  ======  =====  ================  ==============
   VDD  Metal1     east-west    0.44        1075    \-     \-                \-
   VDD  Metal5     east-west    2.50        26      \-     \-                \-
   VDD  TopMetal1  north-south  4.00        158     158    40.00             11.06 to 40.00
   VDD  TopMetal2  east-west    10.00       36      36     60.00             60.00
   VSS  Metal1     east-west    0.44        1080    \-     \-                \-
   VSS  Metal5     east-west    2.50        27      \-     \-                \-
   VSS  TopMetal1  north-south  4.00        159     159    40.00             8.66 to 40.00
   VSS  TopMetal2  east-west    10.00       36      36     60.00             60.00
   ===  =========  ===========  ==========  ======  =====  ================  ==============


Clocks
======

``clk`` and ``pclk`` are asynchronous to each other. Every path between them
ends in a two-flop synchronizer, is a command FIFO entry read behind a Gray
pointer, or starts at a test control. Each is bounded by one core period
with no hold check (``flow/top/func.sdc``, section CLOCK CROSSINGS). Each clock pin drives two
``sg13g2_buf_16`` inputs and its wire. The pin capacitance was not measured.

``pclk`` may stop between transfers, and the lag of ``STATUS``, ``LOST`` and
``ACTIVE`` counts its edges. ``clk`` may stop while no header beat, key or
result is in flight, and commands pushed meanwhile wait in the FIFO.

The block's tree is deep, because the core tree reaches the bus strips, 2.9 mm
west and 3.3 mm east of the pin, and is balanced against the partitions' own
trees. The insertion delay at the block's registers is therefore large and
differs between corners.

.. list-table:: Clock arrival at the top's registers, from the clock pin, in ns (targets run)
   :header-rows: 1

   * - clock
     - corner
     - min / mean / max, late arrival
     - register skew
   * - ``clk``
     - slow
     - 3.777 / 3.931 / 4.144
     - 0.367
   * - ``clk``
     - fast
     - 1.730 / 1.799 / 1.870
     - 0.141
   * - ``pclk``
     - slow
     - 1.048 / 1.125 / 1.172
     - 0.124
   * - ``pclk``
     - fast
     - 0.466 / 0.502 / 0.525
     - 0.060

The targets run takes the late rising arrival at each of the top's 968
``clk`` and 468 ``pclk`` registers, with extracted parasitics, and leaves the
partitions out. It does not time the typical corner.

The top sign-off takes each register midway between its early and late
arrival. It checks the port-register skew, the largest distance of a
register next to a port from the mean, against 0.5 ns for ``clk`` and
0.6 ns for ``pclk`` in the functional mode. On the second outline it gives
these mean arrivals, in ns, and a port-register skew of 0.221 ns at its
worst.

=========  ======  =======  ======
clock      slow    typical  fast
=========  ======  =======  ======
``clk``    3.785   2.409    1.656
``pclk``   1.071   0.684    0.461
=========  ======  =======  ======

The same report gives a clock skew of 0.352 ns and a worst clock slew of
66.7 ps, against 150 ps.

Inside each partition the clock takes a further 1.64 to 1.91 ns at the slow
corner and 0.75 to 0.86 ns at the fast corner (the minimum and maximum rising
clock tree paths of the slow and fast Liberty views of the partition
database). Flat timing gives the mean arrival at each instance's registers
as follows.

=============  ==============  ==============
registers      slow, ns        fast, ns
=============  ==============  ==============
top            3.783           1.654
``u_lookup0``  3.355 (-0.428)  1.486 (-0.168)
``u_lookup1``  3.638 (-0.146)  1.614 (-0.040)
``u_lookup2``  3.803 (+0.019)  1.664 (+0.010)
``u_lookup3``  3.571 (-0.213)  1.639 (-0.016)
=============  ==============  ==============

The figure in parentheses is the difference to the top's registers.

No source latency is set, so every figure counts from the edge at the pin.
No clock-path slew limit is set in either mode's constraints, and the
targets run reports all eight of its clock slew items as not limited.

What this asks of the chip:

- The port delays below count from the clock at the block's registers, not
  at the pin. The chip's tree must therefore reach ``clk`` earlier than the
  flops that talk to the block by about the mean arrival, 3.93 ns at the slow
  corner and 1.80 ns at the fast corner in the targets run, and ``pclk`` by
  about 1.13 ns and 0.50 ns. These are late arrivals. On the first outline
  the sign-off's midway means lay 0.04 to 0.16 ns below the targets run's.
- The difference between the corners (2.13 ns on ``clk`` in the targets run)
  must be tracked by the chip's own tree. How far a chip tree matched at one
  corner lies off at the other was not measured.
- The clock pins were timed with an ``sg13g2_buf_4`` driving them, as every
  input was. A weaker driver changes the insertion delay.


Port timing
===========

The top's constraints are ``flow/top/func.sdc`` and ``flow/top/shift.sdc``,
with the port budgets of the top's sign-off limits. Every external delay
counts from the register whose clock arrival is nearest the registers' mean
(a ``-reference_pin`` found once the tree is built), so an input delay of
4.6 ns means that the input arrives 4.6 ns after the clock edge at the block's
registers. The minimum delay of every port is 0. Inputs are driven by an
``sg13g2_buf_4`` and every output is loaded with 10 fF, in both modes.

=================================  ========  ==================  ===================  =========
ports                              clock     ``func`` input max  ``func`` output max  ``shift``
=================================  ========  ==================  ===================  =========
``hdrN_*`` but ``hdrN_ready``      ``clk``   4.6                                      16.0
``hdrN_ready``                     ``clk``                       4.6                  16.0
``res_*``                          ``clk``                       5.1                  16.0
``pbw_in_*``                       ``clk``   5.7                                      16.0
``pbw_out_*``                      ``clk``                       5.7                  16.0
``apb_*`` inputs                   ``pclk``  8.0                                      16.0
``apb_*`` outputs                  ``pclk``                      8.0                  16.0
``rst_n``, ``scan_in[4:0]``        ``clk``   4.571                                    16.0
``scan_en``, ``test_mode``         ``clk``   4.571, held at 0                         held at 1
``scan_out[4:0]``                  ``clk``                       4.571                16.0
``presetn``, ``scan_in[5]``        ``pclk``  8.0                                      16.0
``scan_out[5]``                    ``pclk``                      8.0                  16.0
=================================  ========  ==================  ===================  =========

All figures are in ns. The figures of 4.571 and 8.0 ns are 40% of the
period, and 16.0 ns is 40% of the shift period of 40 ns. The sign-off of the
top holds ``scan_en`` and ``test_mode`` at 0 in ``func``. The flow times them
free, which is why they carry a delay.

The top sign-off's timing meets every one of these at every corner, and its
slack check has passed. Its tightest port paths in ``func`` are these.

=============  ======  =========  ============================================================
check          corner  slack, ns  path
=============  ======  =========  ============================================================
setup          slow    +1.662     ``presetn`` into the command FIFO's synchronizer of the APB
                                  reset
setup          slow    +2.114     ``hdr0_first`` into ``u_lookup0``, the tightest path that
                                  stays in one clock
output setup   slow    +4.474     to ``pbw_out_data[253]``
hold           fast    +0.072     ``apb_pwdata[8]`` into ``u_apb_regs.cmd_data0[8]``
output hold    fast    +0.131     to ``apb_prdata[21]``
=============  ======  =========  ============================================================

The slack of each interface was not extracted. The outputs leave through
``sg13g2_buf_1`` cells (``sg13g2_buf_2`` at ``scan_out[5:0]``, ``hdr2_ready``
and ``hdr3_ready``) timed against 10 fF. A chip net that loads an output with
more than that needs a buffer beside the pin, or timing with its real load.
``res_data[31:29]`` are tied low inside the block (``sg13g2_tielo``), as the
interface reserves them.

What the block assumes of its neighbours:

- Parser. Its header outputs settle within 4.6 ns of the common clock edge
  and do not change before it. Its own path from ``hdrN_ready`` takes at
  most 4.6 ns. It holds a beat until it is taken, and gives tenant, offsets
  and tag with the first beat (the interface document, section Header
  streams). The budget record (section Header stream and test controls) states that
  the parser adjoins the die.
- Forwarding pipeline. Its own path from ``res_*`` takes at most 5.1 ns.
  The stream has no ready, and a result comes at most every two cycles (the
  interface document, section Result stream).
- Packet buffer. Its writer drives ``pbw_in_*`` within 5.7 ns, and its own
  path from ``pbw_out_*`` takes at most 5.7 ns. The bus cannot stall, so the
  reader takes every word with ``pbw_in_ctrl[0]`` set six cycles after it
  entered (see Write bus).
- APB master. It waits for ``apb_pready``, which the block raises in the
  second access cycle (APB3 with one wait state, the interface document,
  section APB registers), and makes no transfer while ``presetn`` is low.
- MACs. The block has no port towards them. The specification (section
  Throughput) sizes the block for 24 gigabit ports carrying minimum-size
  frames, 35.7 Mpps, against 43.75 M keys/s for the block and 38.3 M keys/s
  while tables are rebuilt. No other assumption about the MACs is stated in
  the project's documents.


Write bus
=========

A word at the west pins in cycle ``c`` leaves the east pins in cycle
``c+6``, unchanged, when ``pbw_in_ctrl[0]`` is 1 (the interface document,
section Packet-buffer write bus). The latency is exactly six cycles in every
testbench run of the partition sign-off, whose testbench drives the whole
block (``bench_min_bus_latency`` and ``bench_max_bus_latency`` both 6). The
top sign-off's testbench check has passed as well. The bus shares nothing
with the lookups.

The six stages are one register each, in the west strip, in the rows under
SRAM B of each partition, and in the east strip. Each stage holds 288 flops
(256 data bits, 31 control bits behind a clock gate enabled by the incoming
valid, and an ungated valid flop). Inside each partition the bus runs in the
band at the south. It crosses SRAM C on Metal5, where each input pin is a
Metal5 shape from the partition's west edge to C's east edge, and then the
rows under B, three bits a row on Metal5 tracks that keep clear of the rails'
via stacks. The east pins are short Metal5 pins at the same heights. The
partition's input port buffers are fixed at the west end of the band's rows
beside C and its output buffers at the east end, and the stage is placed in
the rows between them.

The table is generated by ``scripts/doc/bus_stages.tcl`` from the hand-off
database and the partition database
(``build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.odb``), which
``BUS_STAGES_TOP_ODB`` and ``BUS_STAGES_LOOKUP_ODB`` can replace. The table
below comes from release 1.2's databases::

    openroad -exit -no_init -no_splash scripts/doc/bus_stages.tcl

.. table:: Write bus stages

   =====  ======================  =========================  =====  ================  ==================  ==================
   stage  place                   instance                   flops  reset tied high   x (um)              y (um)
   =====  ======================  =========================  =====  ================  ==================  ==================
   1      west strip              ``u_bus_west``             288    288               10.08 to 88.80      873.18 to 1353.24
   2      u_lookup0 rows under B  ``u_lookup0/u_bus_stage``  288    288               1280.16 to 1595.04  892.08 to 1262.52
   3      u_lookup1 rows under B  ``u_lookup1/u_bus_stage``  288    288               2813.76 to 3128.64  892.08 to 1262.52
   4      u_lookup2 rows under B  ``u_lookup2/u_bus_stage``  288    288               4347.36 to 4662.24  892.08 to 1262.52
   5      u_lookup3 rows under B  ``u_lookup3/u_bus_stage``  288    288               5880.96 to 6195.84  892.08 to 1262.52
   6      east strip              ``u_bus_east``             288    288               6213.12 to 6291.36  865.62 to 1357.02
   =====  ======================  =========================  =====  ================  ==================  ==================

The bus is on no reset. Every one of its flops has its reset pin tied high
(``sg13g2_tiehi``) in both databases, as the table shows, so neither reset
disturbs a word in flight. After power-up ``pbw_out_ctrl[0]`` is known six
cycles after ``pbw_in_ctrl[0]`` is, so the chip must hold
``pbw_in_ctrl[0]`` low (or at a known value) from power-up. The other output
bits keep the last word's values while the valid bit is 0. In shift mode the
bus flops are on the scan chains and carry no traffic.

Both strips are clocked from chains of their own, matched at the slow corner
to 0.2 ns before the mean of the top's other registers, because their data
may change at that mean (``flow/top/cts.tcl``, section BUS STRIP CLOCKS).
The chip must drive ``pbw_in_*`` with the port's minimum delay of 0, no
earlier than the clock at the block's registers.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and may be driven without regard to either clock. Inside, each passes a
two-flop synchronizer in its own clock, and ``rst_n`` passes two more flops
inside each partition, so the partitions are cleared 4 cycles after
``rst_n`` falls and released 4 cycles after it rises. The minimum lengths
are the specification's (section Resets, Minimum lengths).

=============================  ====================================================
reset                          minimum
=============================  ====================================================
``rst_n`` alone                16 ``clk`` cycles low
``presetn`` alone              8 ``pclk`` cycles low
both                           low together for 16 ``clk`` and 8 ``pclk`` cycles
release of either reset        16 cycles of the released reset's clock before
                               the next assertion of either
=============================  ====================================================

Any overlap of the two resets counts as both resets and must meet the third
row. A shorter overlap can be taken as both resets on one side only. At
power-up both resets must be low together for the minimum of both. Only that
clears ``ACTIVE`` and ``LOST``.

A reset of one domain alone (the specification, section What each reset
does):

- ``rst_n`` alone clears the keys in flight, the key builders, the frame
  counter, the resolve stage and the write engine. It keeps the table
  contents and ``bank_sel``, so every tenant keeps its active bank. The
  command FIFO discards its queued commands, one per cycle, and counts each
  in ``LOST``, and ``CMD`` writes answer ``apb_pslverr`` meanwhile.
  Lookups that had not given their result give none.
- ``presetn`` alone clears ``CMD_DATA0`` and ``CMD_DATA1``. The engine
  finishes the command it has started, and the commands written before the
  reset are then discarded and counted in ``LOST``. Lookups continue.
- Both together also clear ``bank_sel`` (bank 0 active for every tenant),
  both FIFO pointers and ``LOST``. Table contents are kept.

Discarded commands are the last ones pushed before the reset. After a reset,
software pushes nothing new until ``STATUS`` shows the core side out of reset
and the FIFO empty. It then reads how far ``LOST`` has advanced and pushes
that many of its last commands again.

The write bus passes every word through any reset. In ``test_mode`` the
synchronizers are bypassed and the two reset pins drive the clears directly,
so they must stay high during scan shift.

The top sign-off times both pins into their synchronizers as inputs of
their clock (see Port timing), and its crossings check lists both as
synchronizer crossings. Recovery and removal inside the block pass at every
corner (removal +0.215 ns at the fast corner in ``func``, at
``u_apb_regs.cmd_data0[28]`` behind the APB reset synchronizer).


Scan and test
=============

Every functional flop is on a scan chain, and each chain stays within one
clock. The spare flops (see Spare cells) are on none. The
chains are stitched by location in the flow (``flow/top/scan_stitch.tcl``,
``flow/lookup/scan_stitch.tcl``, with the shared procedures of
``flow/common/scan_procs.tcl``).

=====  ===============  ================  ========  =========================================
chain  in               out               clock     flops
=====  ===============  ================  ========  =========================================
0..3   ``scan_in[k]``   ``scan_out[k]``   ``clk``   1764 each, 441 in each of ``u_lookup0``
                                                    to ``u_lookup3`` in that order
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``   968, the top's core flops
5      ``scan_in[5]``   ``scan_out[5]``   ``pclk``  468, the top's APB flops
=====  ===============  ================  ========  =========================================

The scan shift run compiled the final netlists of both levels (the top after
its ECO) and shifted a pattern through every chain at a period of 40 ns,
with ``scan_en`` and ``test_mode`` at 1 and both resets high. The partition
alone gives ``scan-shift: PASS, 4 chains, 946 cycles`` with 441 flops a
chain, and the top gives::

    chain 0: 1764 flops, first bit out after 1764 cycles, 1829 bits compared
    ...
    chain 4: 968 flops, first bit out after 968 cycles, 2625 bits compared
    chain 5: 468 flops, first bit out after 468 cycles, 3125 bits compared
    scan-shift: PASS, 6 chains, 3592 cycles

A copy of the partition netlist with a link of chain 2 broken fails, as the
run expects.

No chain inverts its data (the chain table that
``scripts/scan/scan_chains.py`` wrote from the netlists lists no inversion).
The simulation uses the cells' functional models without delays, so it shows
the chain order and not its timing. The testbench ties ``pclk`` to ``clk``.

The test controls are static.

=============  ========  =========  ===========================================================
port           ``func``  ``shift``  at 1
=============  ========  =========  ===========================================================
``scan_en``    0         1          selects the scan input of every flop
``test_mode``  0         1          opens every clock gate and bypasses every reset synchronizer
=============  ========  =========  ===========================================================

Shift is timed at 25 MHz, with both clocks at 40 ns and ``scan_en`` and
``test_mode`` held at 1 (``flow/top/shift.sdc``). The top sign-off's timing
gives +17.957 ns of setup at the slow corner (``rst_n`` into ``u_lookup3``)
and +0.058 ns of hold at the fast corner (``u_resolve.action_word[63]`` to
``u_resolve.word_valid``) in that mode. A full load of the longest chains
takes 1764 cycles, 70.56 us at 40 ns. A capture mode (``test_mode`` at 1,
``scan_en`` at 0) is not one of the sign-off's modes and was not timed. No
test patterns were generated.


Power
=====

The supply pins are ``VDD`` and ``VSS``, each 36 straps of TopMetal2, 10 um
wide, running east to west across the whole core (from x = 10.08 to 6291.36
um) on a 60 um pitch, the two nets alternating 30 um apart (tables "Supply
pins" and "Supply shapes of the top cell" above). The lowest strap is ``VSS``
at y = 21.34 to 31.34 um and the highest is ``VDD`` at 2151.34 to 2161.34 um.
Between neighbouring straps there are 20 um of free TopMetal2.

The block's grid, from ``flow/top/pdn.tcl`` and ``flow/lookup/pdn.tcl``, as
measured in the hand-off database where it is the top's:

- TopMetal2, 10 um east-west straps, 60 um pitch per net. These are the
  block's supply pins and run over the partitions as well.
- TopMetal1, 4 um north-south straps on a 40 um pitch over the spine, the
  bus strips and the channels between partitions. They stop at the
  partitions.
- Metal1 rails along the rows, and Metal5 straps of 2.5 um on a 20 um pitch
  over the top's two SRAMs, whose supply pins are Metal4.
- Inside each partition, TopMetal1 straps of 2.2 um on a 75.6 um pitch are
  its supply pins, joined to the top's TopMetal2 straps by vias alone. Metal5
  straps of 2 um on a 20 um pitch cross SRAMs A and C outside the bus band.
  SRAM B's Metal4 supply lines run east to west, so the TopMetal1 straps
  cross them directly, with a via stack at each crossing.

The chip's grid joins the block on TopMetal2 only. TopMetal2 is the top
layer of the kit's stack, and over the block every layer below it is taken. A chip line on
TopMetal2 that crossed the straps would short ``VDD`` to ``VSS``, so the chip
feeds the straps along their own length: its own TopMetal2 straps continue
them at the same height and width beyond the west and east ends (10.08 um
and 10.48 um inside the die edges) to the chip's grid outside the outline,
or lie over them. Every one of the 72 straps must be fed.

The top sign-off gives a static drop of 0.051% (0.614 mV) on the worse of
the two nets, against the top's 1.0%. The partition sign-off gives 0.061% on
``VSS`` (0.729 mV) and 0.052% on ``VDD`` (0.626 mV), against its 2.0%. The
two levels add, within the specification's 3%. Both analyses hold every pin
strap at an ideal supply over its whole length. The drop along a 6.28 mm
strap fed from its ends, and any dynamic drop, were not analysed.

The top sign-off gives 62.05 mW at the typical corner on the testbench's
workload, 52.34 mW of it in the four partitions and the two SRAMs, each
partition counted with the 12.72 mW of its own run.

TopMetal2 lines wider than 5 um must keep 5 um from another line where the
two run side by side for more than 50 um (the kit's rule TM2.bR). Every
strap of the block is 10 um wide and 6281 um long, so any chip TopMetal2
beside a strap must keep 5 um from it. The project checks the rule itself
on the assembled layout, because the kit's deck as written does not see the
facing edges of two wide lines (``scripts/targets/topmetal2_spacing.py``).
The targets run found this on the second outline::

    PASS  top_topmetal2_spacing  0 markers (72 TopMetal2 shapes, 72 wide, top cell pcl_top)

The 72 shapes are the straps, since the flattened layout holds no other
TopMetal2. The chip should run the same check on its own layout with the
block merged.


Antennas at the pins
====================

The sign-off antenna check reads one level at a time, and the chip's wire
joins each pin net at the pin, after the block's own checks. Every gate
behind a pin is therefore protected by a diode (``sg13g2_antennanp``) on its
own side:

- Each of the top's 975 input pins has a diode beside it, placed before
  global routing (``flow/top/antenna.tcl``, diodes named ``*_pin_diode``),
  so that the gate behind the pin is safe whatever metal the chip adds. The
  diodes of the south row lie 13 to 15 um from their pins. Those of the 288
  west bus pins lie up to 88.21 um away (``pbw_in_data[60]``), since the
  strip's rows beside the pins are full of the bus stage. The flow counts
  them by name and fails if an input pin lacks one.
- Inside each partition, one diode stands beside each of its 253 non-bus
  input pins (``flow/lookup/input_diodes.tcl``) and one beside the buffer of
  each of its 288 bus inputs (``flow/lookup/bus_ports.tcl``).
- At the top, one diode stands beside each of the 385 top gates that a
  partition drives (``flow/top/antenna.tcl``).
- On both levels, every gate above 90% of a cumulative limit after routing
  gets a diode of its own (``flow/common/antenna_margin.tcl`` in the
  partition, the ECO's antenna rounds at the top). The kit's deck counts
  metal that the router's checker leaves out, such as an SRAM's own pin
  metal, and read up to 204.6 where the router's checker had 194.4.

Both abstracts, ``pcl_lookup.lef`` and ``pcl_top.lef``, carry the antenna
figures of every signal pin, which ``write_abstract_lef`` does not write.
``flow/views/antenna_lef.py`` traces each pin's net through its routed wire
in the database and writes, under ``ANTENNAMODEL OXIDE1``, each gate area
(``ANTENNAGATEAREA``) and each diode's or output driver's diffusion
(``ANTENNADIFFAREA``) on the highest layer of its path from the pin, and
the pin's own metal and cuts by layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``). A checker credits a figure at and above its
layer, so a diffusion that only a higher metal joins is written on that
metal and protects nothing below it. The generator fails on a pin whose
wire does not reach it or one of its cells. Its report lists the cells of
every pin with their areas and path layers (``logs/pcl_top_antenna.txt`` and
``logs/pcl_lookup_antenna.txt`` under ``build/views``). Two pins show why
the layer matters:

- ``clk`` of ``pcl_lookup`` is a Metal4 pin whose diode is joined through
  Metal5, while ``delaybuf_29_clk`` joins at Metal4. Its abstract gives a
  gate of 1.4508 um² at Metal4 and the diode's 2.0154 um² at Metal5. It is
  the one input of the partition without a diode at the pin's layer.
- ``apb_prdata[26]`` of ``pcl_top`` is a Metal4 pin whose wire rises to a
  Metal5 jog and drops to a Metal4 trunk that reaches its driver
  (``output2663``), so the driver's diffusion of 0.7086 um² is written at
  Metal5. Six of the top's outputs are joined that way.

The top is built and signed off with the partition's abstract carrying these
figures. The flow reads it at synthesis, so the top's database holds them,
and the sign-off antenna check of the top now judges each top wire against
the partition gates behind it. That check no longer notes the partition's
inputs as unchecked.

The project's own check on the assembled top layout
(``top_crossing_antenna`` in ``make targets``) runs a stricter copy of the
kit's deck, with diode credit taken layer by layer, and lets no gate stand
over the limit of 200. On this build it found no gate over the limit. In
release 1.1 six gates stood between 200.9 and 204.6, and the pin diodes and
the margin diodes remove their causes: the input buffer of
``hdr1_data[103]`` now has its pin diode, and every gate above 90% of the
limit after routing gets a diode of its own (six in each partition, nine in
the top's ECO).

The chip's router reads the top's abstract with its figures, and the chip's
own antenna check should do the same at the block's pins. The outputs are
driven by the block's own buffers, whose diffusion the abstract gives.


Routing over the block
======================

Inside the block, signals use Metal2 to TopMetal1 and no TopMetal2. The top
sign-off's routing check has passed, which allows no signal net above
TopMetal1 and no supply net above TopMetal2. After the ECO the router reports
14,420 um of signal wire on TopMetal1 and none on TopMetal2, and the
partition's signals stay on Metal5 and below. Each partition's abstract
blocks Metal1 to TopMetal1 over its whole outline. The supply uses Metal1,
Metal5, TopMetal1 and TopMetal2.

The chip therefore routes nothing over the block on Metal1 to TopMetal1. On
TopMetal2 it may only run east to west in the 20 um gaps between the supply
straps, keeping 5 um from each strap (TM2.bR), which leaves a lane of 10 um
in each gap. No line can cross the block from north to south on any layer.


Partition views and the top's hold repair
=========================================

The top is built with the partitions as macros, and its sign-off times them
through their Liberty views. Each corner has two libraries of each level.
``write_timing_model`` gives the pins and arcs of both, and two generators of
the project's own give every figure, in a session of one corner with the
corner's extraction (12% more capacitance at the slow corner, 12% less at
the fast one, as flat timing and sign-off take it), the constraints' derates
and no driving cell on any port:

- The late view (``pcl_lookup_slow.lib`` and so on, from
  ``flow/views/late_model.tcl``) gives every clock-to-output arc its maximum
  path at each load point of its table, with the clock at its pin switching
  in 0.15 ns. Every setup and hold check is a table over the data input's
  transition (0 to 2.5 ns): setup from the maximum data paths against the
  capture clock's earliest arrival with a sharp clock, hold from the minimum
  data paths against its latest arrival with the clock at 0.15 ns. Each
  check is also measured halfway between its table points, and where the
  requirement lies above the line between two points, both points are
  raised by one and a half times the gap, so that the timer's linear
  interpolation never asks for less than the design (the largest gap was
  0.0065 ns). Each pin's capacitance is its net's pins and wire, the larger
  over the two transitions. A check that no path bears is left out. The
  clock pins carry ``max_transition : 0.15``, so that a timer flags a
  slower clock.
- The early view (``pcl_lookup_slow_early.lib`` and so on, from
  ``flow/views/early_model.tcl``) keeps the late view's checks and gives
  every clock-to-output arc its minimum path, with a sharp clock, and each
  pin the smaller capacitance.

``write_timing_model`` alone gave every arc the flow's nominal extraction,
no derate and each check at a sharp input, which is one figure however
slowly the top's net switches. Against flat timing that made every
partition setup check optimistic by up to 0.99 ns at the slow corner: in
``u_lookup0``, ``wr_macro[0]`` arrives with a 1.09 ns transition from a
1.04 pF top net, which alone adds 0.41 ns to its first delay cell, and the
nominal extraction and the missing derate took another 0.35 ns and 0.2 ns.
Most of the late clock-to-output failures came from the next partition's
optimistic setup check at the end of the same path (``scan_out`` into the
next instance's ``scan_in``), since the check compares slacks through the
pin.

The top's hold repairs after the clock tree (``flow/top/cts.tcl``, section
PARTITION HOLD) and in the ECO (``flow/top/eco.tcl``) read the partitions'
early views as the minimum libraries of each corner (``read_liberty
-min``). Earlier builds scaled the partitions' early cell delays by 0.88
instead. The top's constraints apply their early derate of 0.95 to the
partitions' arcs as well.

The sign-off tool reads one library per corner, the late one, so it times
hold at the partition boundary with the late clock-to-output figures. Hold
there is proved by flat timing on the netlists (``make flat-timing``, the
flat timing note). In the release run of release 1.2:

========================  =============  ========  ========
figure, worst of four     bound          slow, ns  fast, ns
========================  =============  ========  ========
flat setup, whole design  at least 0     +0.988    +2.660
flat hold, whole design   at least 0     +0.151    +0.004
result outputs, earliest  at least -0.5  +0.047    -0.004
bus inputs, earliest      at least -0.2  +0.033    -0.062
bus outputs, earliest     at least 0     +0.352    +0.258
test inputs, earliest     at least 0     +0.595    +0.183
pin groups within budget  all 40         40        40
========================  =============  ========  ========

The smallest margin is hold at the fast corner, +0.004 ns inside
``u_lookup1``, from ``u_key_builder.g_group[5].bytes_q[62]`` to the scan
input of ``u_key_builder.hdr_ready``. The top's clock tree step asks the
drivers of each partition's test inputs to switch 0.1 ns after the
partition's latest register on its own estimate, since that estimate ran
0.08 ns late against flat timing on an earlier build.

Release 1.2's views are ``write_timing_model``'s late views with the early
views above. The late views described at the head of this section are
main's, after release 1.2. Main's build with them rebuilt the top, whose
flat timing meets 40 of 40 pin groups at the fast corner and 39 of 40 at the
slow one: ``u_lookup3``'s ``hdr_ready`` output uses 5.150 ns of its 5.0 ns
budget there, behind the top's ``sg13g2_buf_1`` port buffer of
``hdr3_ready``, which drives 0.117 pF.

View check
----------

``make view-check`` compares every arc of both levels' views with flat
timing at the slow and fast corners, on the same load, slew and derates,
measured from the level's clock pin and taken over the worst instance. A
late clock-to-output figure must be at least the flat maximum, an early one
at most the flat minimum, and a setup or hold requirement at least the flat
one. The partition's views are timed in place on the top's netlist and
extraction, and the top's views against the flat top at their table points.
Its tables are ``build/flat-timing/view-check/view-check-CORNER-LEVEL.txt``.

On the build of main after release 1.2 the check passes every table at
both corners. Worst margin by arc type over every pin and instance, with a
negative margin an optimistic view (from ``scripts/flat_timing/view_summary.py``
on that run's tables, ``runs/view_models.rst``):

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

The early clock-to-output figures of the top meet flat timing to within the
check's tolerance of 0.0001 ns, and the top's setup checks equal it, since
both measure the same paths outside the partitions.

Release 1.2's views are ``write_timing_model``'s late views and fail the
check (slow corner: 1,666 optimistic arcs in the partition's table and
4,173 in the top's, with 8 check arcs of ``rst_n`` and ``presetn`` without a
flat path; fast corner: 2,073 and 4,611), by up to 0.99 ns on the
partition's setup checks. That failure stands in release 1.2's
``signoff/pending`` (row ``view_check``). A chip that times release 1.2
from its views should time the partitions' boundary flat from the netlists
and parasitics, as flat timing does, or use main's views.


Spare cells
===========

Both levels carry groups of spare cells for a later change in metal only.
The flow creates them after global placement and before the clock tree
(``flow/common/spare_cells.tcl``, with the groups of each level in
``flow/lookup/spare_groups.tcl`` and ``flow/top/spare_groups.tcl``), and
every spare instance name begins with ``spare_``. Each group has its own tie
cells, every spare input is tied, and every spare output is open.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 10 60 30

   * - group
     - cells
     - tie cells
   * - full
     - two ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_buf_4``, ``sg13g2_dfrbp_1``
     - two ``sg13g2_tielo``, ``sg13g2_tiehi``
   * - small
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_dfrbp_1``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``

The AND-OR is ``sg13g2_a21o_1``, and the OR-AND is ``sg13g2_o21ai_1``, the
kit's only OR-AND cell. A spare flop has ``D``, ``CLK`` and ``RESET_B`` on a
tielo, so it is held in reset with its clock low. The combinational cells
and the tie cells are ``dont_touch``. The flops are not, because a
``dont_touch`` flop stops the clock tree builder.

The groups are spread so that every logic region has one within about
200 um. The distance below is from the farthest point of the region to the
nearest group, as the spare step reports it (``spare_cells.txt`` in each
level's build folder).

.. table:: Spare groups by region

   ==========  ==============================================  ======  =====  =============
   level       region                                          groups  kind   farthest (um)
   ==========  ==============================================  ======  =====  =============
   partition   rows under SRAM B                               6       full   178.1
   partition   header pin rows                                 2       full   96.3
   partition   middle channel                                  4       full   109.3
   partition   B's column outside its 20 um keep-out           2       small  159.7
   top         spine at each partition's pin row               4 x 4   small  194.6
   top         resolve logic between the tables                3       full   143.7
   top         west of the tables (write engine side)          2       full   180.5
   top         east of the tables (APB side)                   3       full   170.9
   top         each bus strip, south and north of the band     2 x 2   full   187.4
   ==========  ==============================================  ======  =====  =============

Each partition has 14 groups with 2,025 um² of cells, 1.06% of its
standard-cell area at placement. The top has 28 groups with 3,244 um², 2.55%
of its own cells, more than 1% because the spine and the strips are long and
narrow. No group lies in the bus band or in B's keep-out. The header input
rows along the south edge of the top, under ``u_lookup0``, ``u_lookup1`` and
``u_lookup3``, hold the header pins' input buffers and diodes and have no
group of their own.

A change that uses a spare cell disconnects its inputs from the tie cell,
joins them to the nets that the change needs, and routes the new
connections in metal. A spare flop takes its clock from the nearest leaf net
of the tree and its reset from the level's reset synchronizer. It stays off
the scan chains unless the change stitches it in. The project's scan checks
leave spare flops out by their name and fail if a flop with that name has
``D``, ``CLK`` or ``RESET_B`` on anything but a tie cell.


What was not checked
====================

- The tool ran the partition's DRC in release 1.2 without the kit's extra
  rule files, as it does in a release of over 10,000 cells, and checked
  density on neither level. The partition's flow passed the extra rule files
  on the boundary build. The chip's own DRC must still cover the block's
  edges against the chip's wiring.
- The top of main after release 1.2, rebuilt with the new late views, has
  not been through the DRC deck and misses one flat timing budget (see
  Partition views and the top's hold repair).
- The pending list (``signoff/pending``) carries ``lookup_utilization``, the
  partition's utilization at placement, where ``make check`` judges it. In
  release 1.2 it also carries ``view_check``, the view check's failures on
  ``write_timing_model``'s late views.
- The top's LVS treats the partitions and the SRAMs as black boxes. The
  partition passes its own LVS in the partition sign-off.
- The static IR drop only, with ideal supplies on every strap (see Power).
- Timing in a scan capture mode. The typical corner's views are written
  but not checked against flat timing.
- The clock tree insertion figures of the views (``min_clock_tree_path``
  and ``max_clock_tree_path``) are ``write_timing_model``'s, from the flow's
  nominal extraction, and the view check does not compare them.
- Per-interface slack and the clock pin capacitance, which were not
  extracted for these notes.


Hand-off views
==============

``make views`` writes the views of both levels into ``build/views/`` from
the hand-off database and the partition database. These are the databases
that both sign-off runs passed. The abstract has the signal pins, the ``VDD`` and ``VSS``
straps as supply pins and the obstructions of every layer that the block
uses.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``pcl_top.gds``
     - the assembled top, with the four partition layouts and the SRAMs merged
   * - ``pcl_top.lef``
     - abstract of the top (outline, pins with their antenna figures,
       obstructions)
   * - ``pcl_top_slow.lib``, ``pcl_top_typ.lib``, ``pcl_top_fast.lib``
     - late timing model at each corner, each written in a session of its
       own: maximum clock-to-output paths, setup and hold checks as tables
       over the input's transition, for a clock that switches in at most
       0.15 ns at its pin
   * - ``pcl_top_slow_early.lib``, ``pcl_top_typ_early.lib``,
       ``pcl_top_fast_early.lib``
     - early timing model at each corner: minimum clock-to-output paths at
       the late model's table points, the late model's checks
   * - ``pcl_top.v``
     - netlist after the ECO
   * - ``pcl_top_slow.spef``, ``pcl_top_typ.spef``, ``pcl_top_fast.spef``
     - parasitics at each corner
   * - ``pcl_top_func.sdc``, ``pcl_top_shift.sdc``
     - the top's constraints of each mode as plain SDC, with every figure resolved
   * - ``pcl_lookup.*``
     - the same set for the partition
   * - ``manifest.txt``
     - each file with the run that made it and the commit

The port delays of the top's constraints name an internal register clock
pin as their reference (``-reference_pin``), so the plain SDC needs the
block's netlist to be read. A chip that uses the Liberty model should
compare the model's figures at the ports with the clock arrivals given under
Clocks.
