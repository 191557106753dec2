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

![pcl_top, fifth route, after its ECO](runs/pcl_top_fifth_route.png)

The routed partition is in `runs/pcl_lookup_route.png`, and the top's third
and fourth routes in `runs/pcl_top_route.png` and
`runs/pcl_top_fourth_route.png`.

Both levels are routed to GDS, and the routed top is repaired by a scripted
ECO (`make eco-top`). The partition's whole sign-off run gives SIGNOFF PASS
on the revised port budgets. The top after its ECO gives SIGNOFF PASS on the
fifth route, which the flow now builds (`runs/signoff_top_fifth.rst`), and
gave it on the fourth (`runs/signoff_top_fourth.rst`). The kit's extra DRC
rules are left out of the top's runs, as the sign-off tool allows for a
design of over 10,000 cells and as its release bar does. They ran flat on
one thread and had not finished after five hours on the top, while they
pass on the partition.

Flat timing on the fifth route (`runs/top_fifth_route.rst`) meets setup and
hold at both corners, and every pin group is within its budget at the fast
corner. At the slow corner the bus outputs of `u_lookup3` into the east
strip miss their early bound by 0.142 ns, while hold on those paths passes.
That miss stays open in `signoff/pending`, so the design is not signed
off.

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
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.418 ns; top after ECO, fifth route +0.952 ns (fourth +0.834 ns); flat, fifth route +1.053 ns | sign-off runs, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.007 ns; top after ECO, fifth route +0.077 ns (fourth +0.075 ns); flat, fifth route +0.031 ns slow and +0.012 ns fast | sign-off runs, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed by flat timing | revised set, fifth route: 40 of 40 pin groups at the fast corner, 39 of 40 at the slow (bus outputs of `u_lookup3` 0.142 ns early, open) | flat timing, `doc/budgets.rst` |
| DRC and LVS | no marker, no waiver | partition 0 markers, LVS clean; top after ECO, fourth and fifth routes: 0 markers without the kit's extra rules (left out above 10,000 cells, unchecked on the top), LVS clean | sign-off runs |
| antenna | the kit's rules | partition clean; top after ECO, fifth route clean | sign-off runs |
| pin slew | the Liberty limits | partition clean; top after ECO clean | sign-off runs |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | both modes timed at every corner | sign-off runs |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench |
| bus latency | exactly 6 cycles | 6 | testbench |
| outline | about 3 to 1 | 6970 x 2170 um, 3.21 to 1 | `make targets` |
| partition utilization | 50% at RTL freeze | 32.1% (open, see RTL freeze) | `make targets` |
| channels between instances | at most 40 um | 30.24 um | `make targets` |
| routing layers | Metal5 in the partition, TopMetal1 at the top | partition none above Metal5, top none above TopMetal1 | sign-off runs |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.109%; top after ECO 0.065% | sign-off runs |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 markers | `make targets` |
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 1.83 ns, 0.23 ns; top, fifth route 4.52 ns, skew 0.465 ns (0.170 ns at the fast corner) | `make targets`, slow corner |
| scan | full scan, chains stitched by location | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the routed netlists of the fifth route | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | partition 100% and 99.3%, top 99.3% and 98.8% | `make check` |
| cells | about 15,000 partition, 10,000 top | 12,847 standard cells in the partition (sign-off) | sign-off runs |

Figures marked sign-off come from the sign-off tool's runs on the routed
layouts, with extracted parasitics, and the SRAM figures rest on the kit's
Liberty models. The run records are in `runs/`.

## Open items

- Flat timing at the slow corner: the bus outputs of `u_lookup3` may change
  0.142 ns before their early budget (the partition's mean arrival), while
  hold on those paths passes flat by 0.031 ns. The partition's bus stage is
  clocked about 0.2 ns after its mean. Three ways of meeting the bound at
  the top were tried (`runs/top_fifth_route.rst`), and the budgets are not
  revised again.
- The kit's extra DRC rules are unchecked on the top. The tool leaves them
  out of the top's runs by `decks.extra_rules = false`
  (`signoff/pcl_top_common.toml`), and they pass on the partition.
- The routed top before its ECO (`signoff/pcl_top.toml`) keeps its hold and
  antenna misses, which the ECO mends. They stand in `signoff/pending`.
- The partitions' Liberty views give every arc its late figure, with fixed
  setup, hold and insertion figures taken at the partition's own input
  drive. The top's hold repairs scale the partitions' early delays by 0.88,
  and its slew repair aims at 0.6 ns so that the views stay near their
  conditions (`runs/top_fourth_route.rst`).
- The top's clock matching runs on placement estimates, which do not see
  coupling. A trial in which the east strip's repeater chain ran beside the
  wire to `u_lookup3`'s clock buffers came out 0.17 ns later there than
  estimated (`runs/top_fifth_route.rst`).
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
- `scripts/wire_rc.py ROUTED.def ROUTED.spef` prints a routed block's wire
  resistance and capacitance per micron by layer. `flow/top/parasitics.tcl`
  carries the figures that it gave for the top, for every estimate of the
  top's flow.
- `.ci/run` installs what the scripts need and calls `make check`.
