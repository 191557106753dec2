==========================
Muscidae-PCL design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across the two
levels and both corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case. The
first review gave R1 to R11. A second review of the revised plan gave S1 to
S6. Every fault was fixed in the design.

A ``test=NAME`` entry is a run of the top-level testbench. The other entries
are flow checks.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a single window, the beats of the next header, accepted while a
       key waited up to 7 cycles for its launch slot, replaced its bytes. The
       key launched with the other header's tuple under its own tag.
     - high
     - The extracted key is loaded into a key register in cycle 1 and
       launched from there, which frees the window.
     - ``test=alignment``
   * - R2
     - Keys accepted too early missed 28 cycles. With one key waiting, a
       second key taken in cycle 4 launched at 16 and gave its result at 35,
       31 cycles after acceptance, at the rated load.
     - high
     - ``hdr_ready`` is held low from the cycle after an accepted last beat
       until that key launches, so a key waits at most 8 cycles.
     - ``test=workload`` (``lookup_latency``), ``test=alignment``
   * - R3
     - A core reset alone cleared ``bank_sel`` to bank 0 while the tables were
       kept, so tenants read a bank that was never written or half rebuilt.
     - high
     - ``bank_sel`` is kept through a core reset alone and cleared only when
       both resets are asserted.
     - ``test=rebuild``, ``test=core_reset``
   * - R4
     - A partition of 1.67 x 1.55 mm left 1.11 mm² beside the macros, about
       24% utilization at 15,000 cells, and 197 um of its height had no use.
     - high
     - The height is set by the macro stack (about 1.36 mm). The outline is
       fixed at RTL freeze from the measured cell area at 50%, and the spine
       is made taller to keep the die near 3:1.
     - own floorplan check, placement of ``pcl_lookup``
   * - R5
     - A reset of one domain cleared the other side of the command FIFO
       asynchronously while that side ran. The engine could pop a stale entry,
       for example a swap that moves a tenant onto a bank being rebuilt.
     - medium
     - No single-domain reset changes a pointer. Pointers are cleared only
       while both resets are seen, and the running side discards and counts
       the queued entries (see S2).
     - ``test=core_reset``, ``test=apb_reset``, ``test=crossing``,
       crossings check
   * - R6
     - Resets dropped packet-buffer words. The bus has no ready, and the
       instance stages left reset two cycles after the top's, so a word taken
       at the west edge was lost.
     - medium
     - The six bus stages are on no reset. Valid flops are ungated and have
       no reset, and data flops are gated by the incoming valid.
     - ``test=bus``
   * - R7
     - ``test_mode`` left the partition's reset synchronizer in the scan path,
       so a 0 shifting through it cleared every chain of the partition in
       mid-shift.
     - medium
     - ``test_mode`` bypasses every reset synchronizer, the partition's
       included.
     - scan shift simulation through every chain of both netlists
   * - R8
     - The shared-table stack (528 um) left 72 um of a 600 um spine for two
       facing pin rows with their tie-offs.
     - medium
     - The spine is about 770 um, with a channel of at least 100 um between
       the final and action tables.
     - placement and global route of ``pcl_top``, no overflow at the stack
   * - R9
     - One ``frame_start`` for four identical instances launched all four in
       phase 0, so their final and action reads collided.
     - medium
     - Each instance has its own ``frame_start``, in global phase
       ``(2i-1) mod 8``, and launches in phase ``2i``.
     - ``test=workload``
   * - R10
     - Partition header and test budgets equal to the top's left nothing for
       the crossing of the spine (about 640 um), so a path closed with less
       than 0.35 ns of slack failed in flat timing.
     - low
     - The partition budgets are the top figure plus the measured spine
       crossing, kept in the budget record.
     - flat timing per instance at both corners
   * - R11
     - A valid flop behind a gate enabled by the incoming valid kept a 1 after
       a single word, and the word was written again and again.
     - low
     - Valid flops are ungated (with R6).
     - ``test=bus``
   * - S1
     - An asynchronous core-reset assertion could move the SRAM address,
       enable and write inputs and ``bank_sel`` inside the macro's setup
       window and corrupt a table that the reset must keep.
     - high
     - Assertion is synchronous. Every clear comes from a flop clocked by
       ``clk``, so these inputs change only just after a clock edge.
     - Simulation cannot show the original fault. Covered by the reset
       structure in the crossings check, recovery and removal timing, and
       ``test=core_reset`` checking the tables after a reset.
   * - S2
     - An APB reset alone could make the core replay an old command, such as
       a swap, because the cleared write pointer and the reset indication
       crossed through separate synchronizers.
     - high
     - No single-domain reset changes a pointer. Pointers are cleared only
       while both resets are seen, and the running side discards and counts.
     - ``test=apb_reset``, ``test=crossing``
   * - S3
     - A core reset lost a command that the engine had already popped, without
       counting it, after broadcasting it to some instances only.
     - high
     - An entry is freed only when its command has completed in every
       instance, and a core reset discards and counts it. A swap carries its
       target bank, so software can repeat any lost command.
     - ``test=core_reset``, ``test=crossing``
   * - S4
     - One-beat headers in consecutive cycles. The second was accepted before
       the first key had reached the key register, and its extraction
       replaced that key.
     - high
     - ``hdr_ready`` is a register, low from the cycle after an accepted last
       beat until that key launches.
     - ``test=alignment``
   * - S5
     - After a core reset in mid-header, the remaining beats were taken as a
       new header with stale tenant and offsets.
     - high
     - ``hdr_first`` marks the first beat. Beats outside a header are
       accepted and dropped.
     - ``test=core_reset``
   * - S6
     - The merged result stream did not say which stream a tag belongs to, and
       tags are unique only within one stream.
     - medium
     - ``res_tag`` carries the instance number in bits ``[9:8]``.
     - ``test=tags``
