# Muscidae-PCL

Muscidae-PCL is the multi-tenant crossproduct packet classifier of a 24-port
gigabit firewall, in IHP SG13G2 at 87.5 MHz. A hardened lookup partition,
`pcl_lookup`, is placed four times in a row under the top level `pcl_top`.
Each instance takes headers from six ports, extracts the IPv4 five-tuple,
looks up thirteen 8-bit chunks in field tables and reduces the class IDs in
three crossproduct phases, with three 2048x64 SRAMs. The top holds the final
crossproduct and action tables that the four instances share, the write
engine that rebuilds tables in shadow banks, the APB register block on its
own clock and the outer stages of the packet-buffer write bus.

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, and chip integration reads `doc/integration.rst`.

![pcl_top of the boundary build, after its ECO](runs/pcl_top_boundary_route.png)

## Status

Release 1.2 is commit 0bf430b, the block's boundary for chip integration. A
diode stands beside each of the top's 975 input pins, both abstracts carry
every signal pin's antenna figures, each corner's views have an early
library, which the top's hold repair reads in place of the 0.88 scale on the
partitions' early delays, and both levels carry spare cells. The RTL, the
testbench, the partition's constraint set and both outlines are those of
release 1.1.

Release 1.2 was built and judged from a clean clone (`runs/release_1_2.rst`).
`make signoff` with the release bars gives SIGNOFF PASS on both levels with
the locked limits and the locked testbench, the top's DRC with the kit's
extra rule files included. Flat timing meets setup and hold and all 40 pin
groups at both corners on every instance, `make targets` passes with the
crossing antenna check at the limit of 200 and nothing standing, and the
scan shift of the final netlists, the four-state reset simulation and the
views pass. The view check of release 1.2 fails on its late views, as
`signoff/pending` lists (row `view_check`), so that one item is open in the
release.

Main after release 1.2 (commits e5dfb17 to ad15150) writes the late views
from each corner's own timing (`flow/views/late_model.tcl`,
`runs/view_models.rst`): maximum clock-to-output paths, setup and hold
checks as tables over the input's transition, the derates and the corner's
extraction. On the build of main (commit ad15150) every table of the view
check passes at both corners. That build's top was rebuilt with the new
views; its flat timing meets setup and hold at both corners and 40 of 40
pin groups at the fast corner, but 39 of 40 at the slow one: `u_lookup3`'s
`hdr_ready` output uses 5.150 ns of its 5.0 ns budget, since the top's port
buffer of `hdr3_ready` is an `sg13g2_buf_1` driving 0.117 pF. The commits
after ad15150 change documents and one RTL comment, so main's figures are
still those of the ad15150 build. Main is not a release.

Release 1.1 is commit e8841b3, the partition's second outline (SRAM B
upright, write bus in the south band, partition 1503.36 x 1360.80 um, die
6301.84 x 2170 um), signed off as a whole from a clean clone
(`runs/release_1_1.rst`). Release 1.0 is commit 884bcf2, on the first
outline, whose partition utilization of 32.2% kept it from being signed off
as a whole (`runs/release_1_0.rst`). Each release stays buildable from its
commit.

## Targets and results

The release 1.2 column comes from the release run of commit 0bf430b
(`runs/release_1_2.rst`), the release 1.1 column from that of commit e8841b3
on the second outline (`runs/release_1_1.rst`), and the release 1.0 column
from that of commit 884bcf2. Main's build after release 1.2 is described
under Status and in `runs/view_models.rst`.

| target | specification | release 1.2 | release 1.1, second outline | release 1.0 | run |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.106 ns, top +1.070 ns, flat +0.988 ns | partition +0.158 ns, top +1.662 ns, flat +0.967 ns | partition +0.358 ns, top +0.871 ns, flat +0.828 ns | sign-off, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.021 ns, top +0.068 ns, flat +0.151 ns slow and +0.004 ns fast | partition +0.019 ns, top +0.058 ns, flat +0.163 ns slow and +0.007 ns fast | partition +0.023 ns, top +0.077 ns, flat +0.153 ns and +0.015 ns | sign-off, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed flat | 40 of 40 pin groups at both corners on every instance, set unchanged | 40 of 40 pin groups at both corners on every instance, set unchanged | 40 of 40 | flat timing |
| DRC and LVS | no marker, no waiver | both 0 markers, LVS clean; the top's run with the kit's extra rule files, the partition's without them (the tool's rule for a release of over 10,000 cells) | both 0 markers, LVS clean; the top's run with the kit's extra rule files, the partition's in the `--record` run of the same database | both 0 markers, LVS clean | sign-off |
| antenna | the kit's rules | both levels clean in sign-off, the partitions' inputs checked at the top; assembled top GDS: 0 gates over 200, none standing; a diode at each of the 975 input pins | both levels clean in sign-off; assembled top GDS, layer-by-layer diode credit: 0 gates over, 6 from 200.9 to 204.6 (standing up to 220) | clean; 0 gates over, 2 at 200.6 | sign-off, `make targets` |
| slew, capacitance, fanout | the Liberty limits | both levels clean | both levels clean; partition repair aims at 1.0 ns, worst setup path at 0.846 ns | both clean | sign-off |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | both modes timed at every corner | both modes timed at every corner | the same | sign-off |
| throughput | 500 keys per 1000 cycles | 500 | 500 | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | 27 (largest over all runs) | 27 | testbench |
| bus latency | exactly 6 cycles | 6 in every run | 6 in every run | 6 | testbench |
| outline | about 3 to 1 | unchanged; die-area goals pass at both levels | 6301.84 x 2170 um, 2.90 to 1; die-area goals pass at both levels | 6970 x 2170 um, 3.21 to 1 | `make targets`, sign-off |
| partition utilization | 50% at RTL freeze | 49.7% routed; 39.5% at placement (pending) | 49.3% routed; 39.1% at placement, which `make check` judges (pending) | 32.2% | `make targets` |
| channels between instances | at most 40 um | 30.24 um | 30.24 um | 30.24 um | `make targets` |
| routing layers | Metal5 in the partition, TopMetal1 at the top | none above either | none above either | the same | sign-off |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.059%, top 0.060% | partition 0.061%, top 0.051% | 0.106%, 0.039% | sign-off |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 markers | 0 markers | 0 markers | `make targets` |
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 2.03 ns, 0.246 ns; top 4.08 ns, 0.365 ns (slow corner) | partition 2.03 ns, 0.279 ns; top 4.14 ns, 0.367 ns (slow corner) | 1.85 ns, 0.23 ns; 4.54 ns, 0.433 ns | `make targets` |
| scan | full scan, chains by location | the same chains, spare flops on none; every chain shifts on the final netlists | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the final netlists | the same | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | passes | passes | `make xcheck` |
| coverage and mutants | 90% of lines and branches | the same (sign-off) | partition 100% and 100%, 26 of 30 mutants; top 99.3% and 99.2%, 29 of 30 | the same | sign-off |
| cells | about 15,000 partition, 10,000 top | 13,512 in the partition (245,194 um², 14 spare groups); top 190,135 um² of cells (28 spare groups) | 13,354 in the partition (242,883 um²); top 182,795 um² of cells | 13,021, 8,977 | sign-off |

## Closed and open

Closed on main after release 1.2 (the build of main, not a release):

- The late views of both levels come from each corner's own timing, with
  the derates, the corner's extraction and check tables over the input's
  transition (`flow/views/late_model.tcl`, `runs/view_models.rst`). The
  view check passes every table at both corners on the build of main, so
  its row in `signoff/pending` is gone.
- The documents state the reset rules that software and chip integration
  need: recovery after a reset pushes nothing new until `STATUS` shows the
  core side out of reset and the FIFO empty, power-up holds both resets low
  together, the gap between resets runs from the release of either to the
  next assertion of either, and the reset pins are asynchronous. They also
  give the frame phase after a core reset, the `lk_` outputs and a waiting
  APB transfer across a reset, the rebuild time (24,576 cycles for the
  partition tables and at least 1,512 more for the top's), and when each
  clock may stop. The command FIFO's comment names the core clock as the
  entries' reader.

Open on main:

- The top of main was rebuilt with the new views. Its flat timing misses
  one of 40 pin groups at the slow corner: `u_lookup3`'s `hdr_ready` uses
  5.150 ns of its 5.0 ns budget, behind the top's `sg13g2_buf_1` port buffer
  of `hdr3_ready` (0.117 pF). That top has not been through the DRC deck,
  and is not signed off.
- The top's header input rows along its south edge under `u_lookup0`,
  `u_lookup1` and `u_lookup3` have no spare group; the farthest input buffer
  there lies 742 um from one.
- Partition utilization at placement is 39.5%, and `make check` judges it
  there (`signoff/pending`). The routed partition reaches 49.7%.

Closed in release 1.2:

- Release 1.2 from a clean clone: `make check`, `make signoff` with the
  release bars and `make views` (`runs/release_1_2.rst`).
- Spare cells in both levels: 14 groups in each partition (1.06% of its
  cells) and 28 at the top (2.55%), inputs tied through their own tie cells,
  spare flops off the scan chains, and the scan checks fail a functional
  flop given the spare prefix (`doc/integration.rst`, section Spare cells).
- A diode beside each of the top's 975 input pins, the farthest 88.21 um
  from its pin, and a diode beside every gate above
  90% of an antenna limit after routing in both levels.
- Antenna figures of every signal pin in both abstracts, each on the
  highest layer of its path from the pin (`flow/views/antenna_lef.py`). The
  top is built and signed off with the partition's figures, and the top's
  sign-off antenna check no longer leaves the partitions' inputs unchecked.
- Early timing views of both levels at every corner, and the top's hold
  repair reads them in place of the 0.88 scale.
- Flat timing meets all 40 pin groups at the fast corner again: the top's
  clock tree step asks each partition's test inputs to switch 0.1 ns after
  its latest register (commit 71f250e), and `u_lookup3`'s now arrive
  0.477 ns after its mean clock arrival.
- The review table's rows U1 to U5 (`doc/design_review.rst`, section Block
  boundary).

Open in release 1.2:

- The view check fails on the late views that `write_timing_model` writes,
  which are optimistic against flat timing on every partition setup check
  (by up to 0.99 ns) and on most late clock-to-output arcs
  (`signoff/pending`, row `view_check`). The early views pass. Setup and
  hold at the partition boundary are proved by flat timing. Main has the fix.
- The tool ran the partition's DRC without the kit's extra rule files and
  checked density on neither level (its notes).
- Partition utilization at placement is 39.5% (`signoff/pending`); routed
  49.7%.
- The top's header input rows along its south edge have no spare group
  (742 um from the farthest input buffer to one).
- The smallest margin is flat hold at the fast corner, +0.004 ns inside
  `u_lookup1`.
- Mutant survivors that no port can show: 4 of the partition's 30, and at
  the top one of 30 and one of the 20 control mutants (`runs/bench_rtl.rst`).
- The documents' recovery rule after a reset loses a command once software
  pushes anything after the release, the need to hold both resets low
  together at power-up is not stated, and ten smaller points of the reset,
  rebuild and clock rules are missing or wrong. Main corrects them.

Closed in release 1.1:

- Release 1.1 from a clean clone, `make signoff` with the release bars as
  one target, exit 0 (`runs/release_1_1.rst`).
- The second outline (`doc/specification.rst`, sections Floorplan and
  Power and routing layers, and the review table, rows T1 to T5). The column
  was sized at global route: 68.18 um overflowed, 80.18 um left one
  overflow, 92.18 um routed clean (`runs/lookup_upright_place.rst`).
- B's own grid: TopMetal1 stacks on every Metal4 line of B (68 `VSS!`,
  64 `VDDARRAY!`, 68 `VDD!`), one power strap inside the strip of short
  `VDD!` segments, and every rail in the bus band fed. A grid check after
  the grid stage counts them and fails on a line or rail without a stack.
- B's nets routed alone on the clocked partition with no violation before
  the full route's detailed routing (`make pin-route-trial-lookup`).
- The partition's sign-off on its third upright route, with the kit's extra
  DRC rule files.
- Flat timing on the new outline with release 1.0's constraint set
  (`doc/budgets.rst`, section Second outline, and the per-instance tables).
- Antennas across the partition edge: the sign-off tool reads each level
  alone, so both sides carry diodes, and the project's own check
  `top_crossing_antenna` in `make targets` stands in on the assembled top
  GDS.

Open in release 1.1:

- Partition utilization at placement is 39.1%, and `make check` judges it
  there (`signoff/pending`). The clock tree and the hold and slew repairs
  add about a quarter to the cell area, so the routed partition reaches
  49.3%.
- The partitions' Liberty views give every arc its late figure. The top's
  hold repairs scale their early delays by 0.88, which flat timing supports
  (`doc/integration.rst`, section Partition views and the top's hold repair).
- Flat hold at the fast corner is +0.007 ns inside `u_lookup1`
  (`bytes_q[62]` to `hdr_ready`), and the test inputs use 7.113 of their
  7.2 ns at the slow corner. These are the smallest margins.
- Of the six gates that stand between 200 and 220 in the crossing antenna
  check, one is the top's input buffer of `hdr1_data[103]` (201.0), which has
  no diode, so the chip's own wire to that port adds to it
  (`doc/integration.rst`, section Antennas at the pins).
- Two of the three bus tracks in each row are neighbours, and the detailed
  router needs several iterations to stagger the bits' vias at C's east
  edge (`runs/lookup_upright_route.rst`).
- Mutant survivors that no port can show: 4 of the partition's 30, and at
  the top one of 30 and one of the 20 control mutants (`runs/bench_rtl.rst`).

## Building, testing and sign-off

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off and
is needed for the checks below.

- `make` builds both levels through placement into `build/`.
- `make check` is the test command, and `.ci/run` calls it. It runs the
  sign-off tool's lock, design, bench, coverage and mutant checks on both
  levels, both levels through placement with the floorplan and scan target
  check, the tool's early constraint check of both placed levels, the
  four-state reset simulation (`make xcheck`), the scan shift simulation
  through every chain of both placed netlists (`make scan-shift`), and the
  missing-input case of `make views`. Each own check also runs once on a
  broken input, where it must fail. The scripts and the patch that make the
  broken inputs are in `tests/cases/`.
- `make signoff` rebuilds both levels to GDS, runs the ECO on the routed top
  (`flow/top/eco.tcl`), runs the sign-off tool on `signoff/pcl_lookup.toml`
  and `signoff/pcl_top.toml` (the top after its ECO, with a `[frozen]` table
  against the routed top), writes the views, and runs the project's own
  checks: the four-state simulation, the scan shift on the final netlists,
  flat timing per instance at both corners (`doc/flat_timing.rst`), and the
  targets that the tool does not measure (`make targets`: utilization,
  channels, aspect, clock insertion and skew, TopMetal2 spacing, antennas on
  the assembled top GDS, clock-path slew), and the view check of every arc
  of both levels' Liberty views against flat timing (`make view-check`,
  open while `signoff/pending` lists it). It takes hours (4 hours
  14 minutes in release 1.2, with other work on the machine).
- `make pin-route-trial-lookup` routes the partition's SRAM B nets alone on
  the clocked partition, the column's check before a full route.
  `SIGNOFF_JOBS` sets the tool's jobs, `SIGNOFF_ARGS=--record` writes its
  figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the
  release bars, as releases 1.0, 1.1 and 1.2 did.
- `make release-signoff` runs the sign-off tool with its release bars
  (`--release`) on both levels of the build that `make signoff` judged.
- `make views` writes the hand-off views of both levels into `build/views/`
  with `manifest.txt`: GDS (the assembled top with the partitions merged),
  LEF with each signal pin's antenna figures, late and early Liberty at the
  slow, typical and fast corners (one session a corner), netlists, SPEF at
  each corner and plain SDC for `func` and `shift`.
- `make flat-timing-tables FLAT_RUN=...` writes the per-instance tables of
  `doc/flat_timing.rst` from the last flat timing run.
- `scripts/wire_rc.py ROUTED.def ROUTED.spef` prints a routed block's wire
  resistance and capacitance per micron by layer, which
  `flow/top/parasitics.tcl` uses for the top's estimates.
