==========================================
Trial synthesis and the key builder window
==========================================

The partition was synthesized once at each window size before the flow
existed, with Yosys (``read_slang``, ``synth``, ``dfflibmap`` and ``abc``
against the typical 1.20 V library, the SRAMs as black boxes). The count is
standard cells of ``pcl_lookup`` alone.

======  ======  ===========  =====  ===========
window  cells   area (um²)   flops  clock gates
======  ======  ===========  =====  ===========
48      4,043   97,970       1,377  11
64      4,549   110,303      1,506  12
80      4,824   119,537      1,635  13
96      4,973   128,005      1,764  14
======  ======  ===========  =====  ===========

The key builder is about two thirds of the cells at 64 bytes (about 3,000),
the lookup engine about 1,070 and the bus stage 289. Every window lies far
below the planned 15,000 cells, so ``WINDOW_BYTES`` was set to 96, the
nearest. The first synthesis in the flow (ORFS, ``ABC_AREA = 1``, slow
library) then gave 8,279 cells including the three macros, about
145,000 um² of standard cells.

The low count moves utilization, not function or throughput. The plan's
outline (1670 x 1361 um, set by the macro stack) leaves about 0.7 mm² beside
the SRAMs, so the trial placement sits near 28% against the 50% target. The
outline is fixed at RTL freeze, from the measured area, by tightening the
channels or rearranging the macros. Until then the item is open.
