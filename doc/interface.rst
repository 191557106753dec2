======================
Muscidae-PCL interface
======================

``pcl_top`` is the block that chip integration sees. It takes four header
streams from the parser, gives one result stream to the forwarding pipeline,
passes the packet-buffer write bus from west to east and is programmed over
APB. ``pcl_lookup`` is the hardened partition that the top places four times.
Its ports are seen only by the top and are given here for the partition's own
constraints and testbench.

Every port is active high except ``rst_n`` and ``presetn``. A signal in the
``clk`` or ``pclk`` column is sampled or driven at the rising edge of that
clock. Timing budgets and the schedule are given in the Muscidae-PCL
specification.


Ports of pcl_top
================

Stream ``N`` (0 to 3) feeds ``u_lookupN``.

=====================  ===  =====  =========  ===============================================
port                   dir  width  clock      meaning
=====================  ===  =====  =========  ===============================================
``clk``                in   1                 core clock, 87.5 MHz
``rst_n``              in   1      async      core reset
``pclk``               in   1                 APB clock, 50 MHz
``presetn``            in   1      async      APB reset
``scan_en``            in   1      static     shift enable, 0 in ``func``
``test_mode``          in   1      static     bypasses reset synchronizers, opens clock gates
``scan_in``            in   6      shift      chains 0 to 3 through the instances, 4 top
                                              ``clk``, 5 top ``pclk``
``scan_out``           out  6      shift      ends of the same chains
``hdrN_valid``         in   1      ``clk``    beat valid
``hdrN_ready``         out  1      ``clk``    beat can be accepted
``hdrN_data``          in   128    ``clk``    header bytes, lane ``k`` in bits ``[8k+7:8k]``
``hdrN_first``         in   1      ``clk``    first beat of a header
``hdrN_last``          in   1      ``clk``    last beat of a header
``hdrN_tenant``        in   3      ``clk``    tenant, with the first beat
``hdrN_l3_offset``     in   8      ``clk``    byte offset of the IPv4 header, with the first beat
``hdrN_l4_offset``     in   8      ``clk``    byte offset of the L4 header, with the first beat
``hdrN_tag``           in   8      ``clk``    key tag, with the first beat
``res_valid``          out  1      ``clk``    one-cycle pulse per result
``res_data``           out  32     ``clk``    result word
``res_tag``            out  10     ``clk``    ``{instance[1:0], hdr_tag[7:0]}``
``pbw_in_data``        in   256    ``clk``    bus data at the west edge
``pbw_in_ctrl``        in   32     ``clk``    bus control, bit 0 is the word valid
``pbw_out_data``       out  256    ``clk``    bus data at the east edge
``pbw_out_ctrl``       out  32     ``clk``    bus control at the east edge
``apb_psel``           in   1      ``pclk``   select
``apb_penable``        in   1      ``pclk``   access phase
``apb_pwrite``         in   1      ``pclk``   write
``apb_paddr``          in   8      ``pclk``   byte address
``apb_pwdata``         in   32     ``pclk``   write data
``apb_prdata``         out  32     ``pclk``   read data
``apb_pready``         out  1      ``pclk``   ends a transfer
``apb_pslverr``        out  1      ``pclk``   transfer refused
=====================  ===  =====  =========  ===============================================


Ports of pcl_lookup
===================

=================  ===  =====  ========  ==================================================
port               dir  width  clock     meaning
=================  ===  =====  ========  ==================================================
``clk``            in   1                core clock
``rst_n``          in   1      ``clk``   the top's ``core_rst_n``, synchronized again inside
``scan_en``        in   1      static    shift enable
``test_mode``      in   1      static    as at the top
``scan_in``        in   4      shift     chains 0 to 3
``scan_out``       out  4      shift     chains 0 to 3
``hdr_valid``      in   1      ``clk``   as ``hdrN_valid``
``hdr_ready``      out  1      ``clk``   as ``hdrN_ready``
``hdr_data``       in   128    ``clk``   as ``hdrN_data``
``hdr_first``      in   1      ``clk``   as ``hdrN_first``
``hdr_last``       in   1      ``clk``   as ``hdrN_last``
``hdr_tenant``     in   3      ``clk``   as ``hdrN_tenant``
``hdr_l3_offset``  in   8      ``clk``   as ``hdrN_l3_offset``
``hdr_l4_offset``  in   8      ``clk``   as ``hdrN_l4_offset``
``hdr_tag``        in   8      ``clk``   as ``hdrN_tag``
``frame_start``    in   1      ``clk``   pulse in the cycle before local phase 0
``bank_sel``       in   8      ``clk``   active bank per tenant
``wr_valid``       in   1      ``clk``   the coming frame is a write frame
``wr_macro``       in   2      ``clk``   macro to write, 0 = A, 1 = B, 2 = C
``wr_addr``        in   11     ``clk``   ``{slot[2:0], bank, tenant[2:0], word[3:0]}``
``wr_data``        in   64     ``clk``   word to write
``lk_valid``       out  1      ``clk``   one-cycle pulse per key
``lk_id_a``        out  4      ``clk``   ID from X3_0
``lk_id_b``        out  4      ``clk``   ID from X3_1
``lk_tenant``      out  3      ``clk``   tenant of the key
``lk_bank``        out  1      ``clk``   bank captured at launch
``lk_tag``         out  8      ``clk``   ``hdr_tag`` of the key
``lk_error``       out  1      ``clk``   key error flag
``pbw_in_data``    in   256    ``clk``   bus data from the west
``pbw_in_ctrl``    in   32     ``clk``   bus control from the west
``pbw_out_data``   out  256    ``clk``   bus data to the east
``pbw_out_ctrl``   out  32     ``clk``   bus control to the east
=================  ===  =====  ========  ==================================================

The RTL ties ``scan_out`` to 0 and the flow stitches the chains.


Header streams
==============

A beat is transferred at a rising edge of ``clk`` where ``hdr_valid`` and
``hdr_ready`` are both high. ``hdr_ready`` is a register and never depends on
``hdr_valid`` in the same cycle. The parser must hold a beat until it is
taken. ``hdr_tenant``, both offsets and ``hdr_tag`` are sampled only with a
beat that has ``hdr_first`` set and are ignored with the other beats.

The framing rules (first beat, last beat, abandoned headers, beats outside a
header), the window, the error rule and the exact ``hdr_ready`` rule are
given in the specification, section Key builder. Every accepted header that
is neither abandoned nor cut by a core reset gives exactly one result.


Result stream
=============

``res_valid`` is high for one cycle per result, in an odd global phase. The
stream has no ready and at most one result leaves every two cycles. Instance
``i`` gives its results in global phase ``(2i+3) mod 8`` (3, 5, 7 and 1), so
the instances never meet on the stream. The results of one header stream
leave in the order in which their last beats were accepted.

============  ======  ================================================
bits          field   content
============  ======  ================================================
``[15:0]``    action  action from the action table, 0 for an error key
``[23:16]``   rule    rule index from the final table
``[24]``      error   key error flag
``[25]``      bank    bank used by every read of the key
``[28:26]``   tenant  tenant of the key
``[31:29]``           0
============  ======  ================================================

``res_tag`` is ``{instance[1:0], hdr_tag[7:0]}``. For an error key the rule
index is read with chunks that may lie outside the header, so the testbench
compares only bits ``[31:24]`` and ``[15:0]``.


Packet-buffer write bus
=======================

A word at ``pbw_in_data`` and ``pbw_in_ctrl`` in cycle ``c`` appears at
``pbw_out_data`` and ``pbw_out_ctrl`` in cycle ``c+6``, unchanged, when
``pbw_in_ctrl[0]`` is 1. Every word passes, since the bus cannot stall. When
bit 0 is 0, the other output bits keep the last word's values and carry no
meaning. The bus is on no reset of this block and is not disturbed by
either reset. After power-up ``pbw_out_ctrl[0]`` is known six cycles after
``pbw_in_ctrl[0]`` is. In shift mode the bus flops are on the scan chains and
carry no traffic.

Each instance passes the bus from ``pbw_in_*`` to ``pbw_out_*`` through one
stage, with the same rules.


Partition control ports
=======================

For instance ``i`` the local phase is ``(global phase - 2i) mod 8``.

``frame_start``
    High for one cycle in global phase ``(2i-1) mod 8``. The next cycle is
    local phase 0, the launch cycle. The instance launches nothing until it
    has seen its first ``frame_start`` after reset.

``wr_valid``, ``wr_macro``, ``wr_addr``, ``wr_data``
    Sampled in the cycle in which ``frame_start`` is high. With ``wr_valid``
    at 1, the coming frame is a write frame. The instance launches no key in
    it and writes ``wr_data`` at ``wr_addr`` of macro ``wr_macro`` at local
    phase 0 (A), 1 (B) or 4 (C). The top drives these four ports stable for
    global phases 7 to 5 (7 cycles), which cover the ``frame_start`` of all
    four instances. Value 3 of ``wr_macro`` is never driven.

``bank_sel``
    A register in the write engine, wired directly to every instance. Bit
    ``bank_sel[tenant]`` is sampled in the launch cycle and used for every
    read of that key.

``lk_valid``, ``lk_id_a``, ``lk_id_b``, ``lk_tenant``, ``lk_bank``, ``lk_tag``, ``lk_error``
    Registered at the end of offset 13. ``lk_valid`` is high for one cycle in
    launch + 14 (global phase ``(2i+6) mod 8``). The other ``lk_`` outputs
    hold until the next ``lk_valid``. A partition reset clears them to 0.
    The top builds the final-table address from these ports in that same
    cycle, so the path from the ``lk_`` registers to the macro pins is a
    port budget of both levels.


APB registers
=============

The APB side follows APB3 with one wait state. Each transfer is decided in
its first access cycle, and ``apb_pready`` rises in the second, together with
``apb_prdata`` and ``apb_pslverr``, so a transfer takes three cycles. A write
takes effect at the end of the first access cycle. ``apb_pready`` stays low
while the APB block is in reset and in the first cycle after its reset
synchronizer releases it, so a transfer that meets the end of a reset waits
and is then performed. It is decided in the second cycle after the
synchronizer releases the block, and ``apb_pready`` rises in the third.
With ``test_mode`` at 1 the synchronizer is bypassed, and the block is in
reset exactly while ``presetn`` is low.

========  =============  ======  =====  ==================================================
address   name           access  reset  content
========  =============  ======  =====  ==================================================
0x00      ``CMD_DATA0``  RW      0      command data ``[31:0]``
0x04      ``CMD_DATA1``  RW      0      command data ``[63:32]``
0x08      ``CMD``        WO      \-     a write pushes one command, reads 0
0x0C      ``STATUS``     RO      \-     see below
0x10      ``LOST``       RO      0      ``[7:0]`` commands discarded by resets, modulo 256
0x14      ``ACTIVE``     RO      0      ``[7:0]`` ``bank_sel``
========  =============  ======  =====  ==================================================

Any other address, including an unaligned one, reads 0 and answers
``apb_pslverr``. Writes to ``STATUS``, ``LOST`` and ``ACTIVE`` are ignored
without an error. Bits not listed read 0. ``CMD_DATA0`` and ``CMD_DATA1`` are
cleared by the APB reset. ``LOST`` and ``bank_sel`` are cleared only when both
resets are asserted together. At power-up both resets must be low together
for the minimum of both. Only that clears ``ACTIVE`` and ``LOST``. No
transfer may be made while ``presetn`` is low.

========  ===================================================================
STATUS    content
========  ===================================================================
``[0]``   core side in reset, as seen in ``pclk``
``[1]``   command FIFO full (APB view)
``[2]``   command FIFO empty (APB view)
========  ===================================================================

A command is pushed by a write to ``CMD``, with data from ``CMD_DATA1`` and
``CMD_DATA0`` as they are at that write. Later writes to the data registers
do not change a queued command.

===========  ========  ==================================================================
CMD bits     field     meaning
===========  ========  ==================================================================
``[31:30]``  op        ``01`` table write, ``10`` swap
``[28]``     bank      target bank of a swap, ignored by a table write
``[26:24]``  tenant    tenant
``[20:16]``  table     table number 0 to 25 (specification, section Table map)
``[5:0]``    word      ``word[3:0]`` for tables 0 to 23, ``{id_a, id_b[3]}`` for the final
                       table, ``rule[7:2]`` for the action table
===========  ========  ==================================================================

Unused bits of the word field and all other bits are ignored. Table and word
are ignored by a swap. A write to ``CMD`` answers ``apb_pslverr`` and pushes
nothing when:

- op is ``00`` or ``11``,
- op is ``01`` and the table number is above 25,
- the FIFO is full (``STATUS[1]``),
- the core side is in reset (``STATUS[0]``).

``STATUS``, ``LOST`` and ``ACTIVE`` pass through synchronizers and lag the core
side by 2 to 3 ``pclk`` cycles. ``STATUS[1]`` may stay set for that long
after an entry is freed, but it is never clear while the FIFO is full.
``STATUS[2]`` set means that every pushed command has completed in every
instance or was discarded. ``LOST`` is a Gray counter and reads either the
old or the new count, never a mix. Each bit of ``ACTIVE`` is synchronized
on its own, which is safe because a swap changes one bit.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A lookup and a table write on the same table word
     - The lookup reads the bank captured at its launch, and writes go only to
       the shadow bank. A lookup therefore reads a word that is being
       rewritten only if it reads the shadow bank, that is if it was launched
       before a swap and the write comes after it. The 24-cycle wait after a
       swap ends every such lookup first. A read and a write never share a
       macro cycle in any case. Partition writes use the slots of a write
       frame, and the top writes its tables in odd phases and reads them in
       even phases.
   * - A swap and the launch of a key of the same tenant in the same cycle
     - The engine loads ``bank_sel`` at the clock edge that ends the cycle in
       which it executes the swap. A key that launches in that cycle sees the
       old value at its port and uses the old bank for all its reads and in
       ``res_data[25]``. A key that launches in the next cycle or later uses
       the new bank.
   * - Two commands in the crossing
     - They are executed in the order of their ``CMD`` writes, one at a time.
       The second starts only after the first has completed in every
       instance. Two writes to one word leave the later data.
   * - A ``CMD`` write while the FIFO is full
     - ``apb_pslverr``, nothing is pushed. The data registers are kept, so
       software repeats the ``CMD`` write.
   * - An APB access while the core is in reset
     - A ``CMD`` write answers ``apb_pslverr`` and pushes nothing while
       ``STATUS[0]`` is set. Every other register works. ``STATUS`` is
       readable, ``LOST`` counts the discards and ``ACTIVE`` shows the kept
       ``bank_sel``.
   * - An APB reset while commands wait
     - The engine finishes the command it has started. Every other command
       written before ``presetn`` fell is discarded and counted in ``LOST``,
       also when the reset ends before the discards do. Commands written
       after the release are executed.
   * - A core reset while commands wait
     - Every queued command is discarded and counted, including one that the
       engine had started. A partition write may then have reached some
       instances only, in the shadow bank.
   * - Recovery after a reset
     - Discarded commands are the last ones pushed before the reset. After a
       reset, software pushes nothing new until ``STATUS`` shows the core side
       out of reset and the FIFO empty. It then reads how far ``LOST`` has
       advanced and pushes that many of its last commands again. Writes and
       swaps can be repeated safely because a swap carries its target bank.
       Both resets are applied only together with a reset of the software
       that programs the block. After them, software rebuilds each tenant's
       tables in the shadow bank and swaps before it relies on that tenant's
       lookups.
   * - A header beat in the first cycle after a reset
     - ``hdr_ready`` is 0 in that cycle, so the beat is not taken and the
       parser holds it. It is taken in the next cycle. A beat without
       ``hdr_first`` is then accepted and dropped.
   * - Header beats just after ``rst_n`` falls
     - The partition is cleared 4 cycles after ``rst_n`` falls at the top.
       Beats accepted before that belong to a header that gives no result.
   * - Equal tags on two streams
     - Allowed. ``res_tag[9:8]`` holds the instance number, so the results
       differ. Within one stream tags are carried unchanged and not checked.
   * - Results of several instances
     - Never in the same cycle, because each instance owns one odd phase.
   * - A bus word during any reset
     - It passes unchanged in 6 cycles.
