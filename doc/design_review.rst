==========================
Muscidae-PCL design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across the two
levels and both corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case. The
first review gave R1 to R11. A second review of the revised plan gave S1 to
S6. Every fault was fixed in the design. A review of the plan for the
partition's second outline, with SRAM B upright, gave T1 to T5 (section
Second outline), and a review of the plan for the block's boundary gave U1 to
U5 (section Block boundary).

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

Second outline
==============

The partition's second outline turns SRAM B by R270 and moves the write bus
to a band in the south. Its plan was reviewed against the requirements, the
built floorplan and grid scripts and the SRAM abstract.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The bus band over the rows meets the rails' via stacks. A 3.78 um row
       holds nine Metal5 tracks, and every TopMetal1 strap drops a stack on
       every rail, whose Metal5 pad blocks that track and both neighbours.
       Bus pins drawn as long Metal5 shapes at 1.25 um steps land 96 bits on
       blocked tracks, so either the stacks short to the bus or the rails in
       the band go unfed. A band in the north is not possible, since upright
       B's pins span from 582 um to the north edge.
     - high
     - The band lies in the south, over C and the rows under B. Long Metal5
       pin shapes only over C. Over the rows each bit takes one of three
       tracks a row that lie at least three tracks from either rail, and the
       east pins are short.
     - The grid check after the grid stage (every rail, and those in the
       band, fed by at least one stack), and the partition's detailed
       route and DRC.
   * - T2
     - B's short ``VDD!`` segments are missed by the grid. Upright, the 64
       segments (2.81 x 38.8 um) lie in a strip 38.8 um wide along the pin
       edge, with only 4 full ``VDD!`` lines in the middle. The core straps
       need not cross the strip, and a check that counts connected pins still
       passes.
     - high
     - B gets its own grid, Metal4 to TopMetal1 stacks where the straps cross
       its lines, and the straps' offset puts a power strap inside the strip.
     - The grid check's count of stacks on each Metal4 line of B (it failed
       on the first grid, whose straps were one net off), and the IR-drop
       check of sign-off.
   * - T3
     - B's pin edge got 5 um of clearance, because ``cut_rows`` takes its
       halos by axis. The macro's Metal3 obstruction covers the pins, so all
       352 leave west on Metal2, and 86 pin pairs are 0.51 um apart against
       0.42 um Metal3 tracks. Registers, clock buffers, ties and hold buffers
       can crowd the strip, and a per-pin access test passes while routing
       fails.
     - high
     - Rows are cut back to 20 um from B's pin edge. B is turned R270, since
       R90 puts the pins east, against the edge, and lowered 0.150 um to put
       the most pin centres on Metal3 tracks.
     - A detailed route of B's nets alone on the clocked partition at the
       final column width (``make pin-route-trial-lookup``), then the full
       route.
   * - T4
     - The target is missed by construction. Both upright rows of the first
       comparison keep the bus stage in a column of 101.44 um beside B's
       pins, which leaves no room for them (41.1% with a pin row).
     - high
     - The bus stage moves to the rows under B, and the column carries B's
       pins alone. Its width is set at global route, and the floorplan check
       asks for R0 R270 MX and a column of at least 40 um.
     - ``make targets`` utilization on the routed partition, the floorplan
       check and its negative case, and the run record of the upright
       placement.
   * - T5
     - A second build beside the first could be assembled with the first
       outline's abstract, since ``top.mk`` fixes the partition views' paths
       and the sign-off files and checks default to the build folders.
     - medium
     - The new outline is built on main in the same folders, and release 1.0
       stays buildable from its commit. The top's die width is derived from
       the partition's outline in ``flow/top/config.mk``.
     - The README and run records name the commit and run of each figure.


Block boundary
==============

Release 1.2 puts a diode at every top input pin, antenna figures in both
abstracts, early timing views and spare cells into both levels. Its plan was
reviewed against the project's scan checks, the timing model writer, the
partition's floorplan and OpenROAD's antenna checker.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Spare flops fail the project's own scan checks. ``scan_chains.py``
       wants every flop on exactly one chain, and the top's placement check
       fails on any plain ``sg13g2_df*`` cell. A spare ``sg13g2_dfrbp_1``
       therefore fails ``make scan-shift`` and ``scan-shift-final`` at both
       levels. Spare scan flops would be stitched into the chains, or stop
       the top's stitcher on a flop in neither clock.
     - high
     - Spare flops stay off the chains. The scan checks leave them out by
       the ``spare_`` prefix of their instance names and check that their
       ``D``, ``CLK`` and ``RESET_B`` are tied. Spare flops are not
       ``dont_touch``, since that stops the tree builder.
     - Broken cases in which a functional flop gets the prefix:
       ``tests/cases/spare_prefix.py`` against ``scan_chains.py`` in
       ``make scan-shift``, ``tests/cases/spare_prefix.tcl`` against the
       placement checks in ``make check-floorplan``.
   * - U2
     - An early view cannot come from a second ``write_timing_model``. The
       model fixes clock-to-output and combinational arcs to the maximum path
       and ignores the session's derates. A model written after
       ``set_timing_derate -early 0.5 -late 0.5`` equalled the plain one byte
       for byte (``clk`` to ``y`` 0.276 ns, the long path, against a flat
       minimum of 0.16 ns). The sign-off takes one library per corner, so it
       cannot read an early view.
     - high
     - A generator of our own (``flow/views/early_model.tcl``) writes the
       early clock-to-output and combinational figures from the early
       analysis at the model's table points. The top's hold repair reads
       them as minimum libraries, and the 0.88 scale is gone. Hold at the
       partition boundary stays proved by flat timing.
     - Early libraries in the views of both levels, the top's hold repair
       in ``flow/top/cts.tcl`` and ``flow/top/eco.tcl``, ``make
       flat-timing``.
   * - U3
     - A bound of "early view figure at most the flat early figure" passes
       an optimistic hold arc, since an optimistic hold check asks for less.
       The views also carry no derates, and the partition view is taken with
       another clock pin drive (2.02 ns in the view against 1.82 ns flat).
     - medium
     - Each arc type is compared on the same load, slew and derates from the
       level's clock pin, over the worst instance. A clock-to-output arc's
       late figure must be at least the flat maximum and its early figure at
       most the flat minimum, and a setup or hold requirement must be at
       least the flat one.
     - ``make view-check``, a table per corner, and ``make
       view-check-negative`` on views edited to be optimistic on a
       clock-to-output arc and on a hold arc.
   * - U4
     - A spare group within 200 um of every logic region cannot be had if
       B's pin column is left out. B's pins run from 582 um to the north
       edge, the nearest allowed rows end near 710 um, and column logic near
       1350 um lies about 640 um from any group.
     - medium
     - Small groups go in the column's rows outside B's 20 um keep-out, and
       the pin route trial is run again on the final column. A region that
       cannot take a group has its distance listed.
     - ``make pin-route-trial-lookup`` on the clocked partition with its
       spares, the spare script's reach check and the integration notes'
       spare-cell table.
   * - U5
     - Antenna figures written at the pin's layer over-credit diffusion.
       OpenROAD's checker credits a figure at and above its layer, and over
       0.16 um² of diffusion raises the limit from 200 to 3200 and more. A
       driver or diode that only a higher metal joins would then pass every
       top gate behind a partition output.
     - medium
     - Each gate and diffusion area goes on the highest layer of its path
       from the pin, under ``OXIDE1``.
     - The abstracts' figures of a few pins against the database, one of
       them an output whose driver joins above the pin's layer (run record
       of the boundary route of the partition).
