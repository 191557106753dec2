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
the bar. The survivors that remain, and why no test of the current bench
reaches them:

- ``pcl_lookup``: the clock-gate test enable stuck at 1 and ``scan_en`` stuck
  at 0 in the gates' test enable. Both act only in scan mode or on ``lk_``
  outputs between pulses, which the top samples only with ``lk_valid``.
- ``pcl_lookup``: ``wr_macro_q == 2`` with bit 0 stuck at 0. It differs only
  for ``wr_macro`` 3, which the write engine never sends.
- ``pcl_lookup``: bit 2 of the phase increment inverted. The phase then
  visits the write slots in another order, and macro B's write lands in
  another freed slot of the same frame, which no port shows.
- ``pcl_top``: ``pready`` never reset. After the first edge in reset it is
  low anyway, and a master in reset starts no transfer.
- ``pcl_top``: ``lk_error`` of one instance never reset. It is read only
  with ``lk_valid``.
- ``pcl_top``: the write engine's command register loading while not loading.
  The FIFO head it copies does not change while a command executes.

These are weaknesses of the bench, kept in this list. None was removed by
changing the design or the draw.
