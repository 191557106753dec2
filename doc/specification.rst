==========================
Muscidae-PCL specification
==========================

Muscidae-PCL classifies the IPv4 five-tuples of 24 gigabit ports. It is built
in IHP SG13G2 with a core clock of 87.5 MHz. One hardened partition,
``pcl_lookup``, is placed four times (``u_lookup0`` to ``u_lookup3``, west to
east) under the top level ``pcl_top``. Each instance serves six ports. It
extracts the five-tuple from the parser's header, looks up thirteen 8-bit
chunks in field tables and reduces the thirteen class IDs pairwise to two in
three crossproduct phases. The top holds the tables that the four instances
share (the final crossproduct table and the action table), the write engine,
the APB register block and the two outer stages of the packet-buffer write
bus.

Ports, registers and the outcome of colliding requests are given in the
Muscidae-PCL interface document.


Throughput
==========

Each instance launches at most one key per frame of 8 cycles. That gives
10.94 M keys/s per instance and 43.75 M keys/s for the block, against
35.7 Mpps for 24 gigabit ports carrying minimum-size frames. While tables are
rebuilt, one frame in eight is given to a table write, and the block still
sustains 7/8 of the full rate (38.3 M keys/s).

The testbench reports three figures:

- ``keys_per_kcycle``: keys classified by the whole block per 1000 cycles in
  steady state, at least 500 (four keys every 8 cycles).
- ``lookup_latency``: the largest latency of a key that met no write frame, at
  most 28 cycles.
- ``bus_latency``: the latency of every packet-buffer bus word, exactly 6
  cycles.


Tables and word formats
=======================

Every table holds sixteen banks, one for each tenant (eight) and bank (active
or shadow). The active bank of tenant ``t`` is ``bank_sel[t]``.

======================  =========  ================  ==================================================  ==============
table                   where      per bank          word address                                        entry select
======================  =========  ================  ==================================================  ==============
field F0 to F12         partition  256 x 4-bit ID    ``{slot[2:0], bank, tenant[2:0], chunk[7:4]}``      ``chunk[3:0]``
crossproduct X1 to X3   partition  256 x 4-bit ID    ``{slot[2:0], bank, tenant[2:0], id_a[3:0]}``       ``id_b[3:0]``
final crossproduct      top        256 x 8-bit rule  ``{bank, tenant[2:0], id_a[3:0], id_b[3]}``         ``id_b[2:0]``
action                  top        256 x 16-bit      ``{bank, tenant[2:0], rule[7:2]}``                  ``rule[1:0]``
======================  =========  ================  ==================================================  ==============

Entry ``e`` of a 64-bit word occupies bits ``[4e+3:4e]`` in a partition
table, byte ``[8e+7:8e]`` in the final table and halfword ``[16e+15:16e]`` in
the action table.

A partition table is 16 kbit (16 words of sixteen IDs per bank). Each
partition macro (``RM_IHPSG13_1P_2048x64_c2_bm_bist``) holds eight of them,
selected by ``slot``. The tuple gives 13 field tables, and the tree needs six,
three and two crossproduct tables, so 24 tables fill the 3 x 8 slots exactly.

The chunks are taken in network byte order:

======== ==========================================
chunk    header byte
======== ==========================================
F0..F3   source address, ``l3_offset`` + 12 to 15
F4..F7   destination address, ``l3_offset`` + 16 to 19
F8       protocol, ``l3_offset`` + 9
F9, F10  source port, ``l4_offset`` + 0 and 1
F11, F12 destination port, ``l4_offset`` + 2 and 3
======== ==========================================

The crossproduct tables pair IDs as follows (``id_a``, ``id_b``):

- ``X1_0`` = (F0, F1), ``X1_1`` = (F2, F3), ``X1_2`` = (F4, F5),
  ``X1_3`` = (F6, F7), ``X1_4`` = (F9, F10), ``X1_5`` = (F11, F12)
- ``X2_0`` = (X1_0, X1_1), ``X2_1`` = (X1_2, X1_3), ``X2_2`` = (X1_4, X1_5)
- ``X3_0`` = (X2_0, X2_1), ``X3_1`` = (X2_2, F8)
- final table: ``id_a`` = X3_0, ``id_b`` = X3_1

The final table gives an 8-bit rule index, and the action table a 16-bit
action for that rule. Action ``16'h0000`` is the default action.


Frame schedule
==============

We schedule every table access on a global frame of 8 cycles, counted by
``phase`` (0 to 7) in ``pcl_frame``. The counter runs freely from the release
of the core reset. It is 0 in the first cycle in which ``core_rst_n`` is
high. Instance ``i`` launches keys in global phase ``2i``. The
four instances share one netlist, so the top gives each its own
``frame_start``, a one-cycle pulse in global phase ``(2i-1) mod 8`` (7, 1, 3, 5
for instances 0 to 3). The instance's local phase is 0 in the cycle after
``frame_start`` and counts to 7. Local phase 0 is the launch cycle. An instance
launches nothing until it has seen its first ``frame_start`` after reset.

Read rule
---------

A read issued in cycle ``t`` has its address at the macro pins during ``t``.
The macro samples it at the end of ``t``, and its output is registered next
to the pins (``dout_q``) at the end of ``t+1``. In ``t+2`` the 4-bit entry is
selected from ``dout_q`` and can drive the next address combinationally. So an
ID read at ``t`` is usable from ``t+2``. A crossproduct read at ``t`` needs
``id_a`` at ``t`` for its address and ``id_b`` only at ``t+2`` for its entry
select.

Table map
---------

Each (macro, slot) pair serves exactly one table, and a table is read at a
fixed offset from the launch cycle, with slot = offset mod 8. No two reads of
one key or of two successive keys meet on a macro, so no arbitration is
needed. The table number is the one used by table write commands.

======  ======  =====  ====  ======  ==========  ===========
number  table   macro  slot  offset  word from   entry from
======  ======  =====  ====  ======  ==========  ===========
0       F0      A      0     0       chunk       chunk
1       F1      A      1     1       chunk       chunk
2       F2      B      1     1       chunk       chunk
3       F3      A      2     2       chunk       chunk
4       F4      B      2     2       chunk       chunk
5       F5      A      3     3       chunk       chunk
6       F6      B      3     3       chunk       chunk
7       F7      B      4     4       chunk       chunk
8       F8      C      7     7       chunk       chunk
9       F9      C      4     4       chunk       chunk
10      F10     A      5     5       chunk       chunk
11      F11     B      5     5       chunk       chunk
12      F12     C      5     5       chunk       chunk
13      X1_0    A      4     4       F0@0        F1@1
14      X1_1    A      6     6       F2@1        F3@2
15      X1_2    B      6     6       F4@2        F5@3
16      X1_3    C      6     6       F6@3        F7@4
17      X1_4    A      7     7       F9@4        F10@5
18      X1_5    B      7     7       F11@5       F12@5
19      X2_0    B      0     8       X1_0@4      X1_1@6
20      X2_1    C      0     8       X1_2@6      X1_3@6
21      X2_2    C      1     9       X1_4@7      X1_5@7
22      X3_0    C      2     10      X2_0@8      X2_1@8
23      X3_1    C      3     11      X2_2@9      F8@7
24      final   top    \-    14      X3_0@10     X3_1@11
25      action  top    \-    16      rule@14     rule@14
======  ======  =====  ====  ======  ==========  ===========

Macros A, B and C are ``u_sram_a``, ``u_sram_b`` and ``u_sram_c`` (numbers 0,
1 and 2 on ``wr_macro``). A field table takes its word from ``chunk[7:4]``
and its entry from ``chunk[3:0]``. For the other tables the ``@`` figure is
the offset at which the source ID or rule is read.

The dependency rule is that a read at offset ``t`` has its ``id_a`` read at
``t-2`` or earlier and its ``id_b`` read at ``t`` or earlier. Every row above
meets it, and the chain X1_4, X2_2, X3_1 meets it with no spare cycle. The
last crossproduct ID is therefore selected at offset 13, and the ``lk_``
outputs are registered at the end of that cycle.

Offsets 8 to 11 of one key run in the same cycles as offsets 0 to 3 of the
next, so two keys are in flight in an instance. They use different macros in
those cycles because each (macro, slot) pair has one table.

Every access to one key's tables uses the bank that ``bank_sel[tenant]``
showed at the partition port in the launch cycle. That bit is captured with
the key and leaves as ``lk_bank``, so a swap never splits a lookup.

Shared tables
-------------

Instance ``i`` reads the final table in global phase ``(2i+6) mod 8``
(launch + 14) and the action table in phase ``2i`` (launch + 16). The four
instances never meet on a shared table, and the odd phases of both tables
are free for writes. Results leave in odd phases, at most one every two
cycles, on one stream.


Key builder
===========

Each instance has one key builder, ``u_key_builder``. It takes the header as
128-bit beats. Header byte ``n`` is in beat ``n/16``, lane ``n mod 16``,
at ``hdr_data[8*(n%16)+7 : 8*(n%16)]``. The tenant, both offsets and the tag
are sampled with the first beat (``hdr_first``). The handshake is described in
the interface document, section Header streams.

Window and extraction
---------------------

The window holds the first ``WINDOW_BYTES`` bytes of the header, 96 bytes in
this design. The parameter may lie between 48 and 96 and was set after trial
synthesis to bring the partition nearest its cell estimate of 15,000. Trial
synthesis (Yosys, typical library, macros as black boxes) gave 4,043, 4,549,
4,824 and 4,973 cells at 48, 64, 80 and 96 bytes, all far below the estimate,
so the largest window was taken. It need not be a multiple of 16. Bytes past the window are dropped, and beats beyond it are accepted and
dropped. The thirteen chunks are taken from the window by byte multiplexers.
Throughput does not depend on the window.

A key has its error flag set when a field lies beyond the window or beyond
the header. With ``H`` = 16 x (beats received) and
``E`` = min(``WINDOW_BYTES``, ``H``), the key is in error when

- ``l3_offset`` + 20 > ``E``, or
- ``l4_offset`` + 4 > ``E``.

The sums are taken without overflow. For example, a plain Ethernet frame
(``l3_offset`` 14, ``l4_offset`` 34) needs 38 bytes, so three beats. An
error key is still launched and looked up. Its result carries the error bit
and the default action (see the interface document, section Result stream).

Header framing
--------------

- A beat with ``hdr_first`` starts a header. A beat with ``hdr_last`` ends it,
  and a beat with both is a one-beat header.
- A first beat while a header is still open abandons that header. No result is
  given for it.
- A beat outside a header (no first beat since reset or since the last
  ``hdr_last``) is accepted and dropped. After a reset in mid-header, the
  remaining beats are therefore dropped, not taken as a new header.

Key register and ``hdr_ready``
------------------------------

The last beat is accepted in cycle 0. The chunks are extracted in cycle 1 and
loaded into the key register at the end of cycle 1, so the window is free for
the next header while the key waits. The key launches from the key register in
the instance's next launch cycle. When cycle 1 is itself the launch cycle, the
first reads take the extraction output directly.

``hdr_ready`` is a register and does not depend on ``hdr_valid``:

- It is 0 from the cycle after an accepted last beat until the cycle in which
  that key launches, and 1 again in the launch cycle.
- It is 0 while the partition is in reset and in the first cycle after the
  release.
- Otherwise it is 1, also in the middle of a header.

A key is thus accepted no more than 8 cycles before its launch slot and is
never overwritten. When a write frame takes that slot, the key waits one more
frame, so it can be accepted up to 16 cycles before it launches. The latency
limit applies to keys that meet no write frame. A header of up to 8 beats can be taken every frame, so
8-beat headers reach the full rate.


Latency
=======

Cycle 0 is the cycle in which the last beat of a header is accepted, and ``L``
is the launch cycle.

===============================================================  =====================
step                                                             cycle
===============================================================  =====================
extraction into the key register                                 1
launch (next launch slot of the instance)                        ``L`` = 1 to 8
last crossproduct ID selected, ``lk_`` registered at the end     ``L`` + 13
``lk_valid`` high, final read issued from the ``lk_`` ports      ``L`` + 14
final word registered at the end                                 ``L`` + 15
action read issued from the registered final word                ``L`` + 16
action word registered at the end                                ``L`` + 17
result register loaded at the end                                ``L`` + 18
``res_valid`` high for one cycle                                 ``L`` + 19 = 20 to 27
===============================================================  =====================

The limit is 28 cycles without contention, so the worst frame alignment leaves
one cycle. The chain of dependent reads (field, three crossproduct phases,
final, action) takes two cycles per read and cannot be shortened. A write
frame in the instance's launch slot adds 8 cycles. That is the only
contention.

The packet-buffer bus takes exactly 6 cycles from ``pbw_in`` at the west edge
to ``pbw_out`` at the east edge, with one stage in ``u_bus_west``, one in each
instance and one in ``u_bus_east``. It shares nothing with the lookups.


Write engine and commands
=========================

Software stages a 64-bit word in ``CMD_DATA0`` and ``CMD_DATA1`` and writes
``CMD``, which pushes one command into ``pcl_cmd_fifo``. The FIFO holds four
entries (op, bank, tenant, table, word and data, 81 bits). It is written in
``pclk`` with Gray pointers and read in ``clk`` by ``pcl_write_engine``. The
field layout is in the interface document, section APB registers. There are
two commands:

- a table write of one 64-bit word (tenant, table number, word, data),
- a swap, which makes a given bank active for a tenant (tenant, target bank).

Execution
---------

The engine executes one command at a time, in the order pushed.

- Partition table write. The bank is ``~bank_sel[tenant]`` at issue. The
  engine asks ``pcl_frame`` for a write frame, at least 8 frames after the
  previous one. It drives ``wr_valid``, ``wr_macro``, ``wr_addr`` (``{slot,
  bank, tenant, word[3:0]}``) and ``wr_data`` stable for global phases 7, 0, 1,
  2, 3, 4 and 5. Each instance samples ``wr_valid`` with its own
  ``frame_start`` and launches no key in that frame. It writes in the first
  slot of the macro that the skipped key frees, at local phase 0, 1 or 4 for
  macro A, B or C. The write is broadcast to all four instances. Counted from
  global phase 0 of the write frame, instance 3 writes in cycle 10 at the
  latest, and the command completes in cycle 16.
- Final or action table write. The bank is again ``~bank_sel[tenant]``. The
  word is written in the next odd global phase through the write port of
  ``u_resolve`` and completes then.
- Swap. ``bank_sel[tenant]`` is loaded with the target bank carried by the
  command. The swap completes with that load. The engine then waits 24 cycles
  before it executes the next command.

``bank_sel[7:0]`` is the engine's register and goes directly to the
``bank_sel`` port of every instance.

Ordering rules
--------------

- Writes go only to the shadow bank, so they never change a table that a
  lookup launched after the last swap can read.
- A swap executes only after every earlier command has completed in every
  instance, because execution is in order.
- The 24-cycle wait after a swap covers the last read of every key launched
  before it (the action read at launch + 16). Only after that can the next
  write reach the bank that has just become the shadow bank.
- An entry is freed (the read pointer advances) only when its command has
  completed in every instance. ``STATUS`` showing the FIFO empty therefore
  means that every pushed command has completed or was discarded.
- A swap carries its target bank, so repeating a swap or a write after a reset
  gives the same tables.
- Write frames are at least 8 frames apart, so a rebuild costs each instance
  at most one launch slot in eight.

A rebuild of one tenant writes its 24 partition tables (384 words). While the
next partition write waits in the FIFO, its write frame follows the previous
one by exactly 8 frames, so the 384 words take 24,576 cycles (0.28 ms). Its 32
final and 64 action words take at least 1,512 cycles more, since each word
needs three APB transfers of 60 ns. Software writes every word of the rebuild
first and then pushes the swap. A swap pushed before the rebuild is complete
makes a partly written bank active, and the hardware cannot detect this.


Clocks and modes
================

=====  ========  ====================  =========  =============================
clock  port      ``func``              ``shift``  drives
=====  ========  ====================  =========  =============================
core   ``clk``   11.428 ns (87.5 MHz)  40 ns      every core and partition flop
APB    ``pclk``  20 ns (50 MHz)        40 ns      the APB side, asynchronous
=====  ========  ====================  =========  =============================

Setup is closed at the slow corner (1.08 V, 125 C) with 0.35 ns of
uncertainty and hold at both corners with 0.05 ns. Timing sign-off uses
extracted parasitics and a 5% derate. The top's port budgets in ``func``
are:

===========================================  ========================
ports                                        budget
===========================================  ========================
``hdr*``                                     4.6 ns input and output
``res_*``                                    5.1 ns output
``pbw_in_*`` (west)                          5.7 ns input
``pbw_out_*`` (east)                         5.7 ns output
``apb_*`` (``pclk``)                         8.0 ns input and output
other ports in ``func``, all in ``shift``    40% of the period
===========================================  ========================

The partition's budgets are derived for the outer instances, which lie about
2.9 mm of route from the shared tables and the write engine. They are kept in
the partition's budget record, and one set must hold for all four instances
in flat timing.

Clock gating and scan
---------------------

- Clocks are gated only through ``pcl_clock_gate`` (``sg13g2_slgcp_1``). The
  ``test_enable`` of every gate is ``scan_en | test_mode``, which holds the
  gate open.
- Every flop is on a scan chain, and each chain stays within one clock.
  Partition chains 0 to 3 run through ``u_lookup0`` to ``u_lookup3`` in series
  between ``scan_in[k]`` and ``scan_out[k]`` of the top. Chain 4 holds the
  top's ``clk`` flops and chain 5 its ``pclk`` flops. The RTL connects the
  partition chains from instance to instance and ties every other scan
  output to 0. The flow inserts and stitches the chains.
- ``scan_en`` selects shift. ``test_mode`` bypasses every reset synchronizer,
  the top's and each partition's, so that ``rst_n`` and ``presetn`` drive the
  asynchronous clears directly. A 0 shifting through a reset synchronizer
  would otherwise clear a chain in mid-shift.


Resets
======

There are two resets, ``rst_n`` for the core and ``presetn`` for APB. Both
pins are asynchronous. Inside, each is asserted and released synchronously
to its own clock.

- ``rst_n`` passes two flops in ``clk`` (``pcl_reset_sync`` in the top) and
  becomes ``core_rst_n``, the asynchronous clear of the top's core registers
  and the ``rst_n`` of each partition. Each partition passes it through two
  more flops of its own. A partition is therefore cleared 4 cycles after
  ``rst_n`` falls at the top and released 4 cycles after it rises.
- ``presetn`` passes two flops in ``pclk`` and clears the APB registers.
- The bus stages are on no reset. Their valid flops are ungated flops without
  reset, and they empty within six cycles of an idle west input.

No port accepts a transfer while the logic behind it is in reset.
``hdr_ready`` is 0 while the partition is in reset, and a ``CMD`` write
answers ``apb_pslverr`` while the core side is in reset.

Why assertion is synchronous
----------------------------

The clear of every register comes from a flop clocked by the register's own
clock. Registers, and with them the SRAM address, enable and write inputs and
``bank_sel``, therefore change only just after a clock edge. An asynchronous
clear could arrive at any point in the cycle and move these inputs inside
the macro's setup or hold window (``A_MEN`` setup up to about 0.97 ns,
``A_ADDR`` hold up to about 0.85 ns at the slow corner, from the macro's own
timing model). The macro would then make an undefined access and could
corrupt a stored word, while a core reset alone must keep the tables. The path
from the reset flops to the clear pins is timed as recovery and removal.

What each reset does
--------------------

Core reset alone (``rst_n``):

- Clears keys in flight, the key builders (an open header is abandoned), the
  frame counter, the resolve stage and the write engine. No result is given
  for a key that had not left.
- Keeps the table contents and ``bank_sel``, so every tenant keeps reading the
  bank that was active.
- Makes the read side of the command FIFO discard every entry, one per cycle,
  including one the engine had started. Each is counted in ``LOST``. A started
  partition write may have reached some instances and not others, which is
  harmless because it went to the shadow bank.
- The APB side refuses ``CMD`` writes while it sees the core side in reset.

APB reset alone (``presetn``):

- Clears ``CMD_DATA0`` and ``CMD_DATA1``.
- Keeps both FIFO pointers and ``LOST``.
- The core side sees the reset through a two-flop synchronizer. The engine
  finishes the command it has started (a partition write already broadcast or
  a top write already issued), and the read side then discards the commands
  written before the reset, counting each in ``LOST``. It does so even when
  the reset has ended in the meantime, because a started partition write can
  take longer than the shortest APB reset. Commands written after the release
  are executed.
- Lookups continue undisturbed.

Both resets together:

- Everything that either reset clears, and in addition ``bank_sel`` (bank 0
  active for every tenant), both FIFO pointers and ``LOST``. Table contents are
  left as they are.

No single-domain reset changes a pointer. A side clears its pointer only when
it sees both resets. In ``clk`` that is when the core reset is active and
``presetn`` synchronized into ``clk`` is low, and in ``pclk`` when the APB
reset is active and ``rst_n`` synchronized into ``pclk`` is low. The running
side discards and counts instead.

Minimum lengths
---------------

=============================  ==============================  ==========================================
reset                          minimum                         covers
=============================  ==============================  ==========================================
``rst_n`` alone                16 ``clk`` cycles low           4 synchronizer stages to the partition,
                                                               up to 4 discards at one per cycle after the
                                                               last accepted command has crossed
``presetn`` alone              8 ``pclk`` cycles low           2 stages in ``pclk``, and the core side
                                                               must see the reset for at least 2 ``clk``
                                                               cycles
both                           both low together for 16        own synchronizer, the other reset's
                               ``clk`` and 8 ``pclk`` cycles   synchronizer and the pointer synchronizers
release of either reset        16 cycles of the released       the release must pass every synchronizer
                               reset's clock before the next   and be seen by the other domain
                               assertion of either
=============================  ==============================  ==========================================

The figures are derived as follows.

- Core reset. The partition is cleared from cycle 4. The read side starts
  discarding in cycle 2, at one entry per cycle. The APB side sees the core
  reset after up to 3 ``pclk`` cycles (60 ns, 5.3 ``clk`` cycles), and a
  command accepted just before that reaches the core side up to 3 ``clk``
  cycles later. The last entry is therefore discarded by about cycle 10, and
  16 cycles leave a margin of about 6.
- Bus. The bus stages are not reset, but their valid flops hold known values
  after six cycles of an idle west input. A 16-cycle reset at power-up
  therefore also leaves the bus empty, provided ``pbw_in_ctrl[0]`` is low.
- APB reset. The APB registers are cleared after 2 ``pclk`` cycles. The
  core-side synchronizer needs 2 to 3 ``clk`` cycles (at most 34 ns, under 2
  ``pclk`` cycles), so 8 ``pclk`` cycles (160 ns) are seen on the core side as
  a level of at least 13 cycles.
- Both resets. Counted from the start of the overlap, each side sees both
  resets within 4 cycles of its own clock, so the core pointer is 0 by 46 ns
  and the APB pointer by 80 ns. The pointer synchronizers have no reset and
  carry each zero across in up to 3 cycles of the receiving clock, by 106 ns
  and 114 ns. An overlap of 8 ``pclk`` cycles (160 ns) and 16 ``clk`` cycles
  (183 ns) covers both.
- Gap between resets. 16 cycles of the faster clock (183 ns) exceed 3
  ``pclk`` cycles, and 16 ``pclk`` cycles exceed any synchronizer, so no
  edge of a reset is lost in a synchronizer.

Any overlap of the two resets counts as both resets and must meet that
minimum. Each side sees the other reset through its own synchronizer, so a
shorter overlap (for example one reset asserted just as the other is
released) can be taken as both resets by one side only. ``bank_sel`` and the
pointers of that side would then be cleared alone.


Floorplan
=========

The four instances are placed in a row along the north edge of the die, all
R0 and 30 um apart, above a spine along the south edge. The outline is fixed
at RTL freeze from the measured cell area. Where the cells come out smaller
than planned, we tighten the gaps and channels or rearrange the macros rather
than add logic.

Partition
---------

SRAM A sits at the north-west, R0 with its pins facing south, and SRAM C at
the south-west, mirrored (MX), so that its pins face A's across a middle
channel of about 100 um. SRAM B stands upright at the north-east, turned
R270, so that its pin edge faces west into a column between the A and C
stack and B. (R90 would put B's pins against the partition's east edge.)
Open rows fill the area under B. The lookup engine sits in the middle channel
and the column, between the three pin rows. The key builder and the write-bus
stage sit in the rows under B, next to the header pins and the bus pins.

The size follows from the macros (784.48 x 626.7 um flat, 626.7 x 784.48 um
upright):

- Width: 784.48 um for A and C, the column, and 626.7 um for B. The column
  is 92.18 um, so the partition is 1503.36 um wide.
- Height: 626.7 + 99.84 + 626.7 um for A, the channel and C, with a row at
  each edge, 1360.80 um as before.
- B is flush with the core's north and east edges, so its south edge lies at
  572.39 um. The rows under it end 20 um below that.

Utilization is the standard-cell area over the core less the SRAMs and their
keep-outs, and must be 50% at RTL freeze. The keep-out is 20 um along each
pin edge and 5 um along every other edge, so B gets 20 um on its west side
and A and C 20 um above and below.

Column
~~~~~~

B's 352 signal pins are 0.26 um Metal2 squares under the macro's Metal3
obstruction, at steps of 0.51 to 5.61 um along a 784 um edge. Every route
leaves west on Metal2 before it climbs. The column carries B's pins, their
read-data registers, B's clock buffers, its tie cells and hold buffers, and
nothing of the write bus.

- Rows are cut back to 20 um from B's pin edge (``cut_rows`` gives 5 um on
  an upright macro's side, since it takes its halos by axis).
- B is lowered by 0.150 um from the core's top, the offset within one Metal3
  track that puts the most pin centres (58 of 352) within 0.03 um of a
  track.
- B's 64 read-data registers and its 209 tie cells are fixed in the column
  at their pins' height. Left to the placer, they followed the logic under B.
- The column was sized at global route. Between C's pin row and B's south
  edge neither macro leaves a vertical layer free, so every route between
  the rows under B and the middle channel passes this part of the column (the
  neck). A soft blockage keeps cells out of the neck. At 68.18 um the neck
  overflowed, and at 80.18 um one overflow was left. At 92.18 um global
  routing finished clean (see the run record of the upright placement).

Write bus
~~~~~~~~~

The write bus crosses the partition in a band in the south, over C on
Metal5 and then through the rows under B. A band in the north is not
possible, because B's pins span from 582 um to the north edge. Each bit runs
level from its west pin through its flop to its east pin.

- Over C, each bus input pin is a Metal5 shape from the die edge to C's east
  edge, so that no bit has to find its track over the macro.
- Over the rows, every rail carries via stacks from the TopMetal1 straps,
  and their Metal5 pads block the rail's track and its neighbours. A row of
  3.78 um holds nine Metal5 tracks, and each bit takes one of three tracks
  that lie at least three tracks from either rail.
- 288 bits at three a row take 96 rows, 362.88 um, from 98.28 to 461.16 um,
  centred on the rows under B. The east pins are short Metal5 pins on the
  same tracks.
- The input port buffers and their antenna diodes are fixed at the west end
  of the band's rows beside C, and the output port buffers at the east end.
  The stage's 289 flops are placed in the rows between them.

Pins
~~~~

Every partition pin except the bus is on the south edge east of C, in the
groups of release 1.0 from west to east: the header stream, then clock,
reset and test, then the frame and write controls, and the lookup result.
Their pitch follows the width.

Outline at RTL freeze
---------------------

The first outline held 234,907 um² of standard cells (13,021 cells, fill
excluded, fourth route) in a free area of 728,782 um², which is 32.2%. At
50% the same cells need about 470,000 um² of free area, so we compared the
macro arrangements that keep the four instances in a row, with the macros
upright as well as flat. Turned by R90 or R270, a 2048x64 macro is 626.7 um
wide and 784.48 um tall, with its pins on a long vertical edge, and that edge
must face a channel.

The arrangements are:

- first outline: A and B north, C south (R0, R0, MX), the bus over A and B.
- flat row, flat column: A, B and C side by side or stacked, all R0.
- B upright: A and C west as built, B turned upright in the east with its pins
  facing west into the column. In the rows marked bus column, the column
  holds the bus stage, and in the row marked pin row it is 40 um wider for B's
  pin row and output registers. In the row marked south band, the bus runs
  in the south and the column holds B's pin cells only.
- A, B upright: A and B upright in the north, their pins facing each other
  across the bus column and a pin channel, C south (MX).
- A over C: A and C upright, stacked in the west, B upright in the east.
- upright row: A, B and C upright side by side, the logic east of them.

The table counts free area as the utilization check does, the core less each
macro with its keep-out. The core is one row (3.78 um) short of the
partition's north and south edges, and every macro is flush with the core's
edges. A pin row faces a channel of 100 um, as in the middle channel. The top
keeps its spine, strips and gaps, so it is 4 W + 288.4 um wide and H + 809.2
um tall for a partition of W x H.

===========================  ==================  ==========  ===========  ============  ======
arrangement                  partition (um)      free (mm²)  utilization  top die (mm)  aspect
===========================  ==================  ==========  ===========  ============  ======
first outline                1670.40 x 1360.80   0.729       32.2%        6.97 x 2.17   3.21
flat row                     2608 x 778          0.471       49.9%        10.72 x 1.59  6.75
flat column                  934 x 2188          0.473       49.7%        4.02 x 3.00   1.34
B upright, bus column        1512.62 x 1360.80   0.518       45.4%        6.34 x 2.17   2.92
B upright, pin row           1552.62 x 1360.80   0.572       41.1%        6.50 x 2.17   2.99
B upright, south band        1503.36 x 1360.80   0.493       47.7%        6.30 x 2.17   2.90
A, B upright                 1454.84 x 1518.74   0.672       35.0%        6.11 x 2.33   2.62
A over C                     1454.84 x 1616.52   0.816       28.8%        6.11 x 2.43   2.52
upright row                  2502 x 792          0.468       50.2%        10.29 x 1.60  6.43
===========================  ==================  ==========  ===========  ============  ======

The utilization column counts the first outline's routed cell area for every
row. The flat row and column and the upright row reach 50% only by breaking
the top's aspect of about 3 to 1. B upright with the bus in a column reaches
the band of 45% to 55% only with no room for B's pins. With the bus in a
south band, the column carries B's pins alone, and the arrangement keeps the
top near 3 to 1. It is the one built.

The outline is therefore:

- ``pcl_lookup``: 1503.36 x 1360.80 um, 2.046 mm².
- ``pcl_top``: 6301.84 x 2170 um, 13.675 mm², aspect 2.90 to 1.

Both are under the die-area goals that the limits hold from the first
outline (2.273 mm² and 15.125 mm²). The routed utilization is in the run
record of the partition's upright route.

Top
---

- The final table (R0, pins south) is stacked over the action table (MX, pins
  north) at mid-spine, between the header pins of instances 1 and 2. The
  resolve logic fills a channel of at least 100 um between their pin rows,
  because two facing pin rows with their tie-offs need more than two 40 um
  halos.
- The write engine, frame counter and APB block sit beside the stack.
- Header pins are on the south edge under each instance's pin row. Result
  and APB pins are on the south edge beside the stack.
- The outer bus stages sit in strips of about 80 um at the west and east die
  edges.

The die size follows:

- Spine height: the stack is 191.34 + 336.46 = 528 um, with the channel
  628 um. About 70 um above it, for the routes along the partitions' pin
  rows, and 70 um below it, for the die's own pin row, give a spine of about
  770 um.
- Width: 4 x 1503.36 um + 3 x 30 um + 2 x 80 um, with the edges 4 W + 288.4
  um, 6301.84 um.
- Height: 1.36 + 0.77 mm, about 2.17 mm with 20 um at each die edge.
- Aspect ratio 6.30 / 2.17 = 2.90, against the required ratio of about 3. The
  30 um gaps are within the 40 um limit on channels between instances.
- The strips and the die's bus pins follow the partitions' bus band, which
  now lies 98 to 461 um above the partitions' south edge.

Power and routing layers
------------------------

===========  ================  ============================  =========
level        signals           supply                        IR drop
===========  ================  ============================  =========
partition    Metal1 to Metal5  Metal5 and TopMetal1 straps,  2.0%
                               supply pins on TopMetal1
top          up to TopMetal1   TopMetal1 and TopMetal2       1.0%
===========  ================  ============================  =========

The static drops of the two levels add, so the 3% budget is split as shown.
Over A and C the partition's Metal5 straps cross the macros' upright Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and they keep out of the bus band
over C.

B's Metal4 lines run east to west, parallel to Metal5, so B has a grid of its
own. The TopMetal1 straps (2.2 um, 75.6 um pitch, power and ground 37.8 um
apart) cross B's lines, and each crossing of a line of the strap's net gets a
stack down to Metal4. Two things fix the straps' offset:

- B's 64 short ``VDD!`` segments (2.81 x 38.8 um) lie in a strip 38.8 um wide
  along its pin edge, and only 4 full ``VDD!`` lines run through the macro.
  A power strap must lie inside that strip.
- The rows of the column beside A are cut off from every other row, so a
  power and a ground strap must both cross them.

The grid check after the grid stage counts the stacks on each Metal4 line of
B (68 ``VSS!``, 64 ``VDDARRAY!``, 68 ``VDD!``) and on each rail, and fails
on a line or a rail without one. The top's TopMetal2 straps join each
partition's TopMetal1 pins. TopMetal2 lines wider than 5 um keep 5 um of
spacing where they run side by side for more than 50 um (the kit's rule
TM2.bR), in straps and rings alike.

Clocking
--------

Each partition builds its own clock tree from its ``clk`` pin. The top tree
drives the four partition ``clk`` pins and the top's own flops, and is
balanced against the partition's insertion delay so that the ``lk_``, ``wr_``, ``frame_start`` and
``bank_sel`` paths see little skew at their port registers.

The top's tree is built in four parts:

- The spine's registers hang off the tree builder's register tree, which is
  delayed to meet the partitions' registers.
- Each bus strip is fed by a chain of ``sg13g2_buf_16`` repeaters every
  400 um, tapped from the trunk where the strip's flops land 0.2 ns before
  the spine registers' mean. Both strips take bus data whose minimum delay
  counts from that mean (the west ports and ``u_lookup3``'s outputs), so the
  early clock serves their hold checks.
- Each partition ``clk`` pin has an ``sg13g2_buf_16`` beside it. Delay
  buffers ahead of it bring the partition's registers, at the pin's arrival
  plus the view's insertion delay, to 0.08 ns before the spine registers'
  mean at the slow corner. The partitions' paths hold more wire than the
  register tree, so they come relatively later at the fast corner.
- A register left more than 0.15 ns after the mean (the frame registers
  beside the outer partitions) is fed from a nearby clock net through
  buffers of its own.

All of it is matched on the top's own extracted wire figures at the slow
corner.

The partition's test budget takes no ``test_mode`` or ``scan_en`` earlier
than its registers' mean arrival. Where the driver of one of them switches
before that partition's latest register at the fast corner (its clock pin
plus the view's maximum insertion delay), the pin gets
``sg13g2_dlygate4sd1_1`` cells beside it. On the fifth route that was one
cell at ``u_lookup1/test_mode``, and on the sixth none was needed.

The partition's bus outputs may change at its mean arrival, and the east
strip's clock came later flat than its placement estimate. Each top load of
a partition's bus output (the east strip's 288 flops and its clock gate)
therefore has an ``sg13g2_dlygate4sd2_1`` beside it, 0.36 ns at the slow
corner, out of more than 4 ns of setup margin on those paths.


Macro read timing
=================

Every macro output is registered next to its pins because the read access
leaves no room for logic in the same cycle. The figures below come from the
macros' own slow-corner timing models and are estimates until checked with
extracted parasitics.

===============================================  =================
item                                             ns
===============================================  =================
period                                           11.428
setup uncertainty                                \-0.35
available                                        11.078
2048x64 access, ``A_CLK`` to ``A_DOUT``          9.0 (8.9 to 9.3)
with 5% derate                                   9.45 (up to 9.76)
left for wire, flop setup and clock skew         1.6 (1.3 worst)
===============================================  =================

A 16-to-1 entry select, the next address and the next macro's ``A_MEN`` setup
(up to 0.97 ns) cannot fit into 1.6 ns. We therefore register ``A_DOUT`` at
the end of ``t+1`` and give the select and the next address cycle ``t+2``,
which is the read rule of the frame schedule. The top's macros are faster
(about 6.4 to 6.7 ns for 512x64 and 7.3 to 7.6 ns for 1024x64) and use the
same structure.


Verification
============

The testbench drives ``pcl_top`` at its ports only. It checks every result
and every packet-buffer word against the reference model, holds
``hdr_ready`` to the rule of the section Key builder, and reads
``apb_pready`` before every ``pclk`` edge. Both levels list the same twelve
``+test`` runs for their bench, so ``make check`` runs all of them on the RTL
at each level. The runs ``start_alone`` and ``start_both`` take
``+verilator+rand+reset+2``, which starts every register and memory at
random.

The table lists every test that the requirements name. Sign-off results
come from the sign-off tool's runs of ``make check`` (``--only
lock,design,bench,coverage,mutants``, folders ``build/check/lookup-function``
and ``build/check/top-function``) on commit a1d218a. Where a test covers only part of a requirement, the third
column says which part.

.. list-table::
   :header-rows: 1
   :widths: 20 16 46 18

   * - requirement
     - test
     - what is covered
     - last result
   * - ``rst_n`` alone in mid-traffic
     - ``+test=core_reset``, ``+test=start_alone``
     - Three resets of 16 to 22 cycles while a header is open on stream 0
       and all four streams carry traffic. Keys cut by a reset give no
       result, all others are checked, and ``bank_sel`` is kept. Then one of
       16 cycles behind four queued commands (``LOST`` grows by 3 or 4, the
       swap is not executed) and one with an empty FIFO (``LOST`` unchanged).
       ``start_alone`` adds one of exactly 16 cycles under traffic.
     - pass, ``make check``, commit a1d218a
   * - ``presetn`` alone in mid-traffic
     - ``+test=apb_reset``, ``+test=start_alone``
     - One of 8 to 12 ``pclk`` cycles under traffic, with every lookup
       checked. Then one of 8 cycles behind four queued commands (``LOST``
       grows by 2 to 4, and the swap is executed exactly when nothing was
       counted), and new tables to show that no stale command is replayed.
       ``start_alone`` adds one of exactly 8 cycles under traffic.
     - pass, ``make check``, commit a1d218a
   * - an access in the first cycle after ``rst_n`` ends
     - every run that applies ``rst_n``, ``+test=start_alone``,
       ``+test=start_both``, ``+test=core_reset``
     - In every run, ``hdr_ready`` must be 0 up to the first cycle after the
       partition's release and 1 in the next. A beat held on a stream at the
       release must be taken in exactly that next cycle (three releases with
       four held beats each, in ``start_alone`` and ``start_both``). A swap
       whose ``CMD`` write starts in the first ``pclk`` cycle after ``rst_n``
       rose must be either refused with ``apb_pslverr`` and dropped, or taken
       and executed (``start_alone``, where it was taken and executed).
       ``core_reset`` shows that a release met a waiting first beat and a
       waiting later beat.
     - pass, ``make check``, commit a1d218a
   * - an access in the first cycle after ``presetn`` ends
     - ``+test=apb_reset``, ``+test=start_alone``, ``+test=start_both``
     - A write to ``CMD_DATA0`` or ``CMD_DATA1`` whose setup phase starts as
       ``presetn`` rises must be performed without ``apb_pslverr``: after
       ``presetn`` alone (``apb_reset`` once, ``start_alone`` twice) and
       after both resets (``start_alone`` and ``start_both``).
     - pass, ``make check``, commit a1d218a
   * - no port accepts a transfer while the logic behind it is in reset
     - every run, ``+test=apb_reset``, ``+test=start_alone``,
       ``+test=start_both``
     - ``hdr_ready`` is 0 while the partition is in reset, and
       ``apb_pready`` is low at every ``pclk`` edge while the APB block is in
       reset and in the first cycle after. A ``CMD`` write is refused while
       the core side is in reset (``apb_reset``, ``start_alone``).
       ``start_both`` repeats the ``hdr_ready`` and ``apb_pready`` checks
       with ``test_mode`` at 1, with ``presetn`` asserted in the last cycle
       of a read.
     - pass, ``make check``, commit a1d218a
   * - each reset alone at its minimum length
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=crossing``,
       ``+test=bus``, ``+test=start_alone``
     - ``rst_n`` for 16 cycles in ``core_reset`` (behind commands and with
       an empty FIFO), ``crossing``, ``bus`` and ``start_alone`` (twice).
       ``presetn`` for 8 cycles in ``apb_reset`` (behind commands),
       ``crossing`` and ``start_alone`` (twice).
     - pass, ``make check``, commit a1d218a
   * - both resets together at their minimum length
     - ``+test=both_reset``, ``+test=crossing``, ``+test=start_alone``,
       ``+test=start_both``, ``make xcheck``
     - 16 ``clk`` and 8 ``pclk`` cycles together: four times in
       ``both_reset`` behind queued commands with ``LOST`` above 0, each
       with a random release order, then ``ACTIVE`` 0, ``LOST`` 0 and the
       FIFO empty. ``crossing`` at 15 offsets, ``start_alone`` under traffic and
       ``start_both`` from a random start. ``make xcheck`` holds both from an
       all-unknown start in a four-state simulation, and no control output
       is unknown after the release.
     - pass, ``make check``, commit a1d218a; ``make
       xcheck`` pass, commit a1d218a
   * - each reset from a random start state
     - ``+test=start_alone``, ``+test=start_both``, ``make xcheck``
     - ``start_alone`` gives ``presetn`` alone for exactly 8 cycles from a
       random start, then ``rst_n`` alone for exactly 16 cycles on a core
       side that has had no reset yet. ``start_both`` gives both together
       for their minimum from a random start. Each pin is held high for its
       first three clock edges and then asserted. A synchronizer output that
       starts at 0 gives the simulator no falling edge, and a register with
       a gated clock would then keep its start value through the reset
       (``CMD_DATA0`` did). Each run has one random start, fixed by the seed
       that the sign-off tool gives. ``rst_n`` alone with an APB side that
       has never been reset is not tested, because the interface defines
       nothing for it.
     - pass, ``make check``, commit a1d218a
   * - each reset in each cycle of a transfer between clocks
     - ``+test=crossing``
     - A swap's ``CMD`` write crosses into ``clk``, and a reset at its
       minimum length is asserted at a given offset from the write's setup
       phase. ``rst_n`` at every ``clk`` cycle 0 to 14, ``presetn`` at every
       ``pclk`` cycle 2 to 8, both at every ``clk`` cycle 0 to 14. With a
       table write queued ahead, ``rst_n`` at every fourth cycle 0 to 60 and
       ``presetn`` at every third cycle 2 to 38. Every step checks that the
       swap is executed once or counted once in ``LOST``. ``presetn`` is not
       asserted in cycles 0 and 1, which lie inside the transfer, where no
       transfer may be made with ``presetn`` low. The crossings back into
       ``pclk`` (``STATUS``, ``LOST``, ``ACTIVE``) are read after each step
       and not swept.
     - pass, ``make check``, commit a1d218a
   * - lookup latency at most 28 cycles without contention
     - every run, figure from ``+test=workload``, ``+test=alignment``,
       ``+test=window``, ``+test=tags``
     - Every key that launches in its first slot after its last beat must
       give its result within 28 cycles. ``alignment`` reaches all eight
       alignments of the last beat to the launch slot on every stream.
     - pass, largest 27, ``make check``, commit a1d218a
   * - bus crossing in exactly six cycles
     - every run, figure from ``+test=workload`` and ``+test=bus``
     - Every word with ``pbw_in_ctrl[0]`` set must leave at the east edge six
       cycles later, unchanged, and ``pbw_out_ctrl[0]`` must match the valid
       bit sent six cycles earlier.
     - pass, 6 to 6 cycles, ``make check``, commit a1d218a
   * - the bus crossing
     - ``+test=bus``, ``+test=start_alone``, ``+test=start_both``
     - Gaps, bursts and random density across ``rst_n`` alone, ``presetn``
       alone and both, with at least 20 words sent during resets. After a
       random start the words are checked from the sixth cycle on.
     - pass, ``make check``, commit a1d218a

The same runs on the synthesized and final netlists belong to the sign-off
tool's gate-level check, which these runs leave out. Mutant survivors and the
reason each stays are in the testbench run record (Testbench on the first
RTL, section Mutants).
