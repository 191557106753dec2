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

![pcl_top, sixth route, after its ECO](runs/pcl_top_sixth_route.png)

## Status

Release 1.0 is commit 884bcf2, built and judged from a clean clone with an
empty `build/` (`runs/release_1_0.rst`). Both levels give SIGNOFF PASS with
the sign-off tool's release bars: the partition on its fourth route, and
the top after its ECO on its sixth route, with the kit's whole DRC deck,
the extra rule files included, and the locked outline goals. Flat timing
across both levels meets setup and hold at both corners on every instance,
and every pin group of the one partition constraint set is within its
budget. The RTL and the outline are frozen (the specification, Floorplan,
Outline at RTL freeze).

The design is not signed off as a whole. The partition's utilization is
32.2% against the 50% target, the one miss on the pending list, and
`make signoff` fails on it in `make targets`.

## Targets and results

Every figure comes from the release run of commit 884bcf2 (the partition's
fourth route and the top's sixth route after its ECO, `runs/release_1_0.rst`),
unless the row says otherwise.

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.358 ns, top +0.871 ns, flat +0.828 ns | sign-off, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.023 ns, top +0.077 ns, flat +0.153 ns slow and +0.015 ns fast | sign-off, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed flat | 40 of 40 pin groups at both corners on every instance (`doc/flat_timing.rst`) | flat timing |
| DRC and LVS | no marker, no waiver | partition 0 markers, LVS clean; top 0 markers with the kit's extra rule files, LVS clean | sign-off |
| antenna | the kit's rules | both levels clean in sign-off; assembled top GDS, the kit's deck with layer-by-layer diode credit: 0 gates over, 2 at 200.6 inside the partition (standing up to 220) | sign-off, `make targets` |
| slew, capacitance, fanout | the Liberty limits | both levels clean | sign-off |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | both modes timed at every corner | sign-off |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench |
| bus latency | exactly 6 cycles | 6 in every run | testbench |
| outline | about 3 to 1, frozen at RTL freeze | 6970 x 2170 um, 3.21 to 1; die-area goals pass at both levels | `make targets`, sign-off |
| partition utilization | 50% at RTL freeze | 32.2% (open) | `make targets` |
| channels between instances | at most 40 um | 30.24 um | `make targets` |
| routing layers | Metal5 in the partition, TopMetal1 at the top | none above either | sign-off |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.106%, top 0.039% | sign-off |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 markers | `make targets` |
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 1.85 ns, 0.23 ns; top 4.54 ns, 0.433 ns (0.178 ns at the fast corner) | `make targets`, slow corner |
| scan | full scan, chains by location | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the final netlists | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | `make xcheck` |
| coverage and mutants | 90% of lines and branches | partition 100% and 100%, 26 of 30 mutants; top 99.3% and 99.2%, 29 of 30 | `make check` |
| cells | about 15,000 partition, 10,000 top | 13,021 in the partition, 8,977 at the top (fill excluded) | sign-off |

## Closed and open

Closed:

- Release 1.0 from a clean clone (`runs/release_1_0.rst`): `make check`
  passes, `make signoff` gives SIGNOFF PASS on both levels with the release
  bars and passes every own check but the utilization target, and
  `make views` writes the 22 views with their manifest.
- Sign-off of both levels, as above. The top's DRC finished once the rows
  were filled with the kit's wide filler cells, which cut the flattened
  layout's filler count to a third.
- Flat timing per instance (`doc/flat_timing.rst`, with the per-instance
  tables) and the budget record with its first, revised and closing tables
  (`doc/budgets.rst`).
- Antennas across the partition edge. The sign-off tool reads each level
  alone and cannot see a net that crosses the edge, so both sides carry
  diodes (one beside each partition input pin inside the partition, one
  beside each top gate that a partition drives), and the project's own
  check `top_crossing_antenna` in `make targets` stands in: the kit's
  antenna deck with layer-by-layer diode credit on the assembled top GDS.
  It finds no gate over the rule. Two gates of one reset buffer inside the
  partition, on a net that does not cross the edge, reach 200.6 against 200
  and stand under the allowance of 220.
- Hand-off views (`make views`) and integration notes (`doc/integration.rst`).
- A requirement-to-test table (the specification, section Verification).

Open:

- Partition utilization is 32.2% against 50%. The outline was derived from
  the measured cell area and frozen at RTL freeze, and of the macro
  arrangements compared in the specification (Floorplan, Outline at RTL
  freeze) the only one that keeps the top near 3 to 1 and comes closer
  turns SRAM B upright (41.1%). It is not adopted (`signoff/pending`).
- The partitions' Liberty views give every arc its late figure. The top's
  hold repairs scale their early delays by 0.88, which flat timing supports
  (`doc/integration.rst`, section Partition views and the top's hold repair).
- `u_lookup1`'s test inputs pass their early bound at the fast corner by
  0.023 ns, the smallest margin of the constraint set.
- The bus band is 360 um, twice the plan's 180 um (`runs/lookup_trial_place.rst`).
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
  broken input, where it must fail.
- `make signoff` rebuilds both levels to GDS, runs the ECO on the routed top
  (`flow/top/eco.tcl`), runs the sign-off tool on `signoff/pcl_lookup.toml`
  and `signoff/pcl_top.toml` (the top after its ECO, with a `[frozen]` table
  against the routed top), writes the views, and runs the project's own
  checks: the four-state simulation, the scan shift on the final netlists,
  flat timing per instance at both corners (`doc/flat_timing.rst`), and the
  targets that the tool does not measure (`make targets`: utilization,
  channels, aspect, clock insertion and skew, TopMetal2 spacing, antennas on
  the assembled top GDS, clock-path slew). It takes hours (3 hours
  50 minutes in release 1.0).
  `SIGNOFF_JOBS` sets the tool's jobs, `SIGNOFF_ARGS=--record` writes its
  figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the
  release bars, as release 1.0 did.
- `make release-signoff` runs the sign-off tool with its release bars
  (`--release`) on both levels of the build that `make signoff` judged.
- `make views` writes the hand-off views of both levels into `build/views/`
  with `manifest.txt`: GDS (the assembled top with the partitions merged),
  LEF, Liberty at the slow, typical and fast corners (one session a corner),
  netlists, SPEF at each corner and plain SDC for `func` and `shift`.
- `make flat-timing-tables FLAT_RUN=...` writes the per-instance tables of
  `doc/flat_timing.rst` from the last flat timing run.
- `scripts/wire_rc.py ROUTED.def ROUTED.spef` prints a routed block's wire
  resistance and capacitance per micron by layer, which
  `flow/top/parasitics.tcl` uses for the top's estimates.
