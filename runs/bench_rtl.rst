============================
Testbench on the first RTL
============================

The ten testbench runs were built with Verilator and run against the first
full RTL (commit ``0c07de9``). Seven passed. The three failures were read
against the specification.

``test=window``
    An 8-beat header with ``l4_offset`` 61 came back without the error flag.
    The RTL had just been set to a 96-byte window, and the reference model
    still held 64. The model and the edge cases were moved to 96 bytes (for
    example ``l3_offset`` 76 passes and 77 fails on an 8-beat header).

``test=crossing``
    An APB reset alone after a swap made LOST jump by 8::

        BENCH FAIL cycle 1721: reset kind 1 at offset 3, 0 queued: swap executed 1, LOST +8

    The read side compared its pointer with a flush target register that is
    loaded only while the APB reset is seen, so in the first cycle it held the
    previous reset's value and the FIFO discarded a full turn. The first cycle
    now takes the synchronized write pointer itself.

``test=apb_reset``
    A write in the first ``pclk`` cycle after ``presetn`` rose was lost::

        BENCH FAIL cycle 2677: write in the first cycle after presetn rose was lost without pslverr (read 00000000)

    The APB block stays in reset for two more edges behind its synchronizer,
    and ``pready`` was tied to 1. Each transfer is now decided in its first
    access cycle and ends in the next, with ``pready`` from a flop that is low
    in reset, so a transfer that meets the reset waits.

After the fixes all ten runs pass (commit ``e7d2e94`` and later), in about
0.7 s of simulation. The sign-off tool's own runs (``signoff run --only
lock,design,bench,coverage,mutants``) give:

=========================  =======  ==========
figure                     target   measured
=========================  =======  ==========
keys per 1000 cycles       500      500
largest lookup latency     28       27
bus latency                6        6
=========================  =======  ==========

Mutants
=======

With only the workload run on the partition, 24 of 30 partition mutants were
caught, below the bar of 26. Running all ten runs there too brought it over
the bar.

We reproduced the result with ``signoff run ... --only
design,bench,mutants -j 4`` at both levels on the bench of commit c525ccd, answered the
survivors that a port can show, and ran the sign-off tool again with the
runs of ``make check`` (``--only lock,design,bench,coverage,mutants``) on
commit a1d218a. The draw was left as it is, so both runs judge the same
mutants.

==========  ============  ======  =====  ===
level       draw          before  after  bar
==========  ============  ======  =====  ===
pcl_lookup  all, 30       26      26     26
pcl_lookup  control, 20   20      20     14
pcl_top     all, 30       28      29     26
pcl_top     control, 20   19      19     14
==========  ============  ======  =====  ===

The top's survivor 3 is now caught::

    before  note: survivor 3 (all): rtl/pcl_apb_regs.sv:92: u_apb_regs.pready is never reset
    after   3,all,caught,"test=start_both,verilator+rand+reset+2",rtl/pcl_apb_regs.sv:92: u_apb_regs.pready is never reset
            BENCH FAIL cycle 2953: apb_pready high at pclk edge 1688 with the APB block in reset (test_mode 1)

Coverage in the later runs is 100% of lines and branches on the partition,
and 99.3% of lines and 99.2% of branches on the top. The earlier runs did not
measure it. The bench now takes twelve runs, the most that the sign-off tool
allows, with 0.5 to 0.7 s of simulation in all.

New runs and checks
-------------------

- ``start_alone`` (random start): ``presetn`` alone for exactly 8 cycles,
  then ``rst_n`` alone for exactly 16 on a core side that has had no reset,
  then each alone under traffic and both together at their minimum. After
  every release it makes an access in the first cycle.
- ``start_both`` (random start): both resets together at their minimum, then
  ``presetn`` and ``rst_n`` with ``test_mode`` at 1. ``presetn`` falls in the
  last cycle of a read, while ``apb_pready`` is high. This catches the top's
  mutant 3, because without the clear ``apb_pready`` stays high to the next
  edge.
- Every run reads ``apb_pready`` before each ``pclk`` edge and checks that
  it is low while the APB block is in reset and in the first cycle after.
  Every run that applies ``rst_n`` checks that ``hdr_ready`` is 1 in the
  second cycle after the partition's release.
- ``apb_reset`` now fails when the write in the first cycle after
  ``presetn`` rose answers ``apb_pslverr``. The interface says that such a
  transfer waits and is then performed.

Both new runs take ``+verilator+rand+reset+2``. The first version held the
reset pins low from time zero and failed at three of twenty random starts::

    BENCH FAIL cycle 32: CMD_DATA0 reads 5679501f after the APB reset

The reset synchronizer's output started at 0, so the simulator saw no
falling edge, and ``CMD_DATA0``, whose clock is gated off in reset, kept its
start value. A clear at the cell is a level, so this is a fault of the
simulation and not of the design. The runs now hold each pin high for its
first three clock edges and then assert it. The final bench passes from
Verilator seeds 1 to 40, all zeros and all ones.

Each new check was also seen to fail on a copy of the RTL with a planted
fault, built in the build folder:

================================================  ==========================================
fault in the copy                                 runs that failed
================================================  ==========================================
``pready`` without its clear (as mutant 3)        ``start_both`` only
a third stage in the partition's reset            all twelve, on ``hdr_ready`` in the second
synchronizer                                      cycle after the release, and ``start_both``
                                                  also on the held beats
no ``test_mode`` bypass in the reset              ``start_both``, on ``hdr_ready`` and
synchronizer                                      ``apb_pready`` in test mode
``pready`` that ends a transfer without waiting   ``apb_reset``, ``start_alone``,
for the block                                     ``start_both``, on the first-cycle writes
``CMD`` not refused while the core is in reset    ``apb_reset``, ``start_alone``
================================================  ==========================================

Survivors that stay
-------------------

- ``pcl_lookup`` 2: the test enable of the result gate stuck at 1. The
  ``lk_`` registers then load in every cycle. The top reads them only in the
  cycle of ``lk_valid``, when both designs hold the same values, and the
  testbench stands at the top.
- ``pcl_lookup`` 6: ``scan_en`` stuck at 0 in ``scan_en | test_mode``. It
  differs only with ``scan_en`` at 1 and ``test_mode`` at 0. The RTL has no
  chains, and shift needs ``test_mode`` at 1 (specification, Clock gating and
  scan). In the final netlist ``scan_en`` at 1 shifts the chains, so a run
  that raises it would fail on the netlists.
- ``pcl_lookup`` 10: ``wr_macro_q == 2`` with bit 0 stuck at 0. It differs
  only for ``wr_macro`` 3, which the write engine never drives.
- ``pcl_lookup`` 21: bit 2 of the phase increment inverted. Macro C's write
  then comes 4 cycles later in the write frame, in a slot that the skipped
  key leaves free, and before the command completes. The table ends the same.
- ``pcl_top`` 20: ``lk_error`` of ``u_lookup1`` never reset. The top takes it
  into a result only with ``lk_valid``, and the first ``lk_valid`` after a
  reset reloads it. With ``test_mode`` at 1 the open gate reloads it at the
  first edge.
- ``pcl_top`` 107: the write engine's ``command_word`` loading while not
  loading. The register then loads the FIFO head in every cycle but the
  one in which it should, and the next cycle loads it again. The head does
  not change while a command executes, and the word is first used after
  that second load.

None of these was removed by changing the design or the draw.

Not run here: the sign-off tool's gate-level check, which repeats every run
on the synthesized and final netlists from its own random starts.
