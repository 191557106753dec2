# Muscidae-PCL

Muscidae-PCL is the multi-tenant crossproduct packet classifier of a 24-port
gigabit firewall, in IHP SG13G2 at 87.5 MHz. A hardened lookup partition,
`pcl_lookup`, is placed four times in a row under the top level `pcl_top`.
Each instance takes headers from six ports, extracts the IPv4 five-tuple,
looks up thirteen 8-bit chunks in field tables and reduces the class IDs in
three crossproduct phases, with three 2048x64 SRAMs each. The top holds the
final crossproduct and action tables that the four instances share, the
write engine that rebuilds tables in shadow banks, the APB register block on
its own clock and the outer stages of the packet-buffer write bus. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`.

![pcl_top after its ECO](runs/pcl_top_route.png)

The routed partition is in `runs/pcl_lookup_route.png`.

Both levels are routed to GDS, and the routed top is repaired by a scripted
ECO (`make eco-top`). The partition's whole sign-off run gives SIGNOFF PASS
on the revised port budgets. The top's whole sign-off run after its ECO
(`runs/signoff_top_eco.rst`) passes every timing, electrical, antenna,
clock, power-grid, IR-drop and LVS check in both modes at every corner.
Its DRC had not finished when this revision was landed: seven of the deck's
nine rule files report no marker, and two were still running after four
hours. Flat timing misses one pin group by 9 ps at the slow
corner and hold by 17 ps inside one instance at the fast corner, and the
top's registers on `clk` spread over 1.33 ns against 0.5 ns. The misses are
listed below and in `signoff/pending`. The design is not signed off.

## RTL freeze

The RTL is frozen from this revision on. Later RTL changes need a reason from
a report, a review or a failing test. Line and branch coverage (at least 90%)
is part of `make check`: 100% of lines and 99.3% of branches on the
partition, 99.3% and 98.8% on the top. The outline is derived from the
measured cell area in the specification (Floorplan, Outline at RTL freeze)
and frozen as:

| level | width | height | area |
|---|---|---|---|
| `pcl_lookup` | 1670.40 um | 1360.80 um | 2.273 mm² |
| `pcl_top` | 6970 um | 2170 um | 15.125 mm² |

At 50% utilization the partition's 233,927 um² of routed cells would need
467,854 um² of free core. No macro arrangement that keeps the four instances
in a row and the die near 3 to 1 gets there, so the partition stays at 32.1%.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.418 ns; top after ECO +0.938 ns; flat +1.080 ns | sign-off runs, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.007 ns; top after ECO +0.074 ns (routed top before it -0.060 ns); flat +0.104 ns slow, -0.017 ns fast inside `u_lookup1` (open) | sign-off runs, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed by flat timing | revised set: 39 of 40 pin groups at the slow corner (bus inputs of `u_lookup1` 9 ps early, open), 40 of 40 at the fast | flat timing, `doc/budgets.rst` |
| DRC and LVS | no marker, no waiver | partition 0 markers, LVS clean; top after ECO 7 of 9 rule files without a marker, 2 unfinished (open), LVS clean | sign-off runs |
| antenna | the kit's rules | partition clean; routed top 6 nets, after ECO clean | sign-off runs |
| pin slew | the Liberty limits | partition clean; routed top 5 pins, after ECO clean | sign-off runs |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | both modes timed at every corner | sign-off runs |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench |
| bus latency | exactly 6 cycles | 6 | testbench |
| outline | about 3 to 1 | 6970 x 2170 um, 3.21 to 1 | `make targets` |
| partition utilization | 50% at RTL freeze | 32.1% (open, see RTL freeze) | `make targets` |
| channels between instances | at most 40 um | 30.24 um | `make targets` |
| routing layers | Metal5 in the partition, TopMetal1 at the top | partition none above Metal5, top none above TopMetal1 | sign-off runs |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.109%; top after ECO passes (sign-off, within its 1.0%) | sign-off runs |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 markers | `make targets` |
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 1.83 ns, 0.23 ns; top 5.50 ns, skew 1.33 ns (open) | `make targets`, slow corner |
| scan | full scan, chains stitched by location | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the routed netlists | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | partition 100% and 99.3%, top 99.3% and 98.8% | `make check` |
| cells | about 15,000 partition, 10,000 top | 12,847 standard cells in the partition (sign-off) | sign-off runs |

Figures marked sign-off come from the sign-off tool's runs on the routed
layouts, with extracted parasitics, and the SRAM figures rest on the kit's
Liberty models. The run records are in `runs/`.

## Open items

- DRC of the top after its ECO is incomplete. The deck's rule files
  `extra0` and `extra4` run flat on one thread and had not finished after
  four hours (`runs/signoff_top_eco.rst`). A complete run of the top takes
  about six hours with the machine to itself.
- Flat timing on the revised budgets: the bus inputs of `u_lookup1` arrive
  9 ps before their early budget at the slow corner, and a scan path inside
  `u_lookup1` misses hold by 17 ps at the fast corner
  (`doc/budgets.rst`, Closing on the revised set). The budgets are not
  revised again.
- The top's registers on `clk` spread over 1.33 ns at the slow corner. The
  bus strips' registers are clocked at 4.17 to 4.54 ns and the spine's at
  4.76 to 5.10 ns, and the frame registers beside the partitions reach
  5.50 ns (extracted, after the ECO).
- Global routing of the top overflows by 1,582 at the tops of both bus
  strips, which the detailed router clears (`runs/top_third_route.rst`).
- The routed top's own sign-off run (before the ECO) has no DRC or LVS
  figure. Its deck was stopped after 90 minutes, and the layout after the ECO
  was checked whole in its place.
- A trial route of the top with its clock nets estimated as Metal3
  (`runs/top_fourth_route_trial.rst`) routed in 18 minutes with no overflow
  and 563 hold buffers in place of 1,407. It showed that the partition's
  Liberty views give hold at the top up to 0.16 ns more slack than flat
  timing on paths that leave a partition, and that the strip chains come
  out 0.5 ns earlier than their estimate. Neither is mended in this
  revision.
- Partition utilization is 32.1% against 50% (see RTL freeze).
- The bus band is 360 um, twice the plan's 180 um (see the partition
  placement record).
- Mutant survivors are listed in `runs/bench_rtl.rst`.
- Every miss stands with its figure in `signoff/pending`.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off and is needed for the
checks below.

- `make` builds both levels through placement into `build/`.
- `make check` is the test command. It runs the sign-off tool's lock,
  design, bench, coverage and mutant checks on both levels, the partition
  flow through placement with its own checks, the top through placement,
  the floorplan and scan target check (`scripts/check_floorplan.tcl`, also
  run once on a broken database where it must fail), the sign-off tool's
  early constraint check of both placed levels, the four-state reset
  simulation (`make xcheck`) and the scan shift simulation through every
  chain of both placed netlists (`make scan-shift`), each also run on a
  broken copy where it must fail.
- `make signoff` rebuilds both levels to GDS (`route-lookup`,
  `final-views-lookup`, `route-top`), runs the ECO on the routed top
  (`eco-top`, `flow/top/eco.tcl`, into `build/top-eco`) and runs the sign-off
  tool on the partition, the routed top and the top after its ECO
  (`signoff/pcl_top_eco.toml`, with a `[frozen]` table against the routed top),
  then the project's own checks: the four-state simulation, the scan shift
  simulation on the final netlists (`make scan-shift-final`), flat timing
  per instance at the slow and fast corners (`make flat-timing`, described in
  `doc/flat_timing.rst`) and the targets that the sign-off tool does not
  measure (`make targets`: utilization, channels, outline aspect, clock
  insertion and skew, TopMetal2 spacing, clock-path slew). Each own check
  also has a negative run on a broken input. It takes hours and runs outside
  CI.
- The hand-off views are in `build/`: the top's GDS, netlist, SPEF and SDC
  after the ECO under `build/top-eco/results/ihp-sg13g2/pcl_top/base/`
  (`6_final.*`),
  the partition's GDS, netlist, SPEF and SDC under
  `build/lookup/results/ihp-sg13g2/pcl_lookup/base/` and its LEF and Liberty
  (one session a corner) under `build/lookup/final-views/`.
- `.ci/run` installs what the scripts need and calls `make check`.
