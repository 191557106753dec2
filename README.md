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

![pcl_top, fourth route, after its ECO](runs/pcl_top_fourth_route.png)

The routed partition is in `runs/pcl_lookup_route.png`, and the top's third
route after its ECO in `runs/pcl_top_route.png`.

Both levels are routed to GDS, and the routed top is repaired by a scripted
ECO (`make eco-top`). The partition's whole sign-off run gives SIGNOFF PASS
on the revised port budgets. The top's whole sign-off run on its third
route after the ECO (`runs/signoff_top_eco.rst`, built by commit e6d52e1)
passes every timing, electrical, antenna, clock, power-grid, IR-drop and
LVS check in both modes at every corner. Its DRC is incomplete: seven of
the deck's nine rule files report no marker, and the other two (`extra0`,
`extra4`) had not finished after five hours in a second run.

The flow now builds the top's fourth route (`runs/top_fourth_route.rst`),
which matches the clock tree on the top's own extracted wire figures and
drives each partition's clock pin from a buffer beside it. On it the top's
registers spread over 0.488 ns against 0.5 ns, flat timing meets setup and
hold at both corners, and 39 of the 40 pin groups are within their budgets
at each corner. Its sign-off run has not been made. The misses are listed
below and in `signoff/pending`. The design is not signed off.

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
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.418 ns; top, third route after ECO +0.938 ns; flat, third route +1.080 ns, fourth route +0.943 ns | sign-off runs, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.007 ns; top, third route after ECO +0.074 ns (routed top before it -0.060 ns); flat, third route +0.104 ns slow and -0.017 ns fast inside `u_lookup1`, fourth route +0.027 ns slow and +0.012 ns fast | sign-off runs, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed by flat timing | revised set, fourth route: 39 of 40 pin groups at each corner (bus outputs of `u_lookup3` 0.155 ns early at the slow corner, test inputs of `u_lookup1` 0.073 ns early at the fast, open); third route 39 of 40 and 40 of 40 | flat timing, `doc/budgets.rst` |
| DRC and LVS | no marker, no waiver | partition 0 markers, LVS clean; top, third route after ECO: 7 of 9 rule files without a marker, 2 unfinished after 5 hours (open), LVS clean | sign-off runs |
| antenna | the kit's rules | partition clean; top, third route 6 nets, after ECO clean; fourth route after ECO 0 nets by the flow's check (sign-off not run) | sign-off runs, flow |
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
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 1.83 ns, 0.23 ns; top, fourth route 4.52 ns, skew 0.488 ns (0.198 ns at the fast corner); third route 5.50 ns, 1.33 ns | `make targets`, slow corner |
| scan | full scan, chains stitched by location | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the routed netlists of the third and the fourth route | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | partition 100% and 99.3%, top 99.3% and 98.8% | `make check` |
| cells | about 15,000 partition, 10,000 top | 12,847 standard cells in the partition (sign-off) | sign-off runs |

Figures marked sign-off come from the sign-off tool's runs on the routed
layouts, with extracted parasitics, and the SRAM figures rest on the kit's
Liberty models. The run records are in `runs/`.

## Open items

- The fourth route of the top, which the flow now builds, has no sign-off
  run yet. Its flow, flat timing, target and scan shift figures are in
  `runs/top_fourth_route.rst`.
- DRC of the top is incomplete. The deck's rule files `extra0` (179 rules)
  and `extra4` (the latch-up rules) run flat on one thread and were stopped
  unfinished after 4 and 5 hours in two runs (`runs/signoff_top_eco.rst`),
  while the partition's take 14 and 21 minutes. The other seven report no
  marker on the third route.
- Flat timing on the fourth route: the bus outputs of `u_lookup3` may change
  0.155 ns before their early budget at the slow corner, and the test inputs
  of `u_lookup1` arrive 0.073 ns before theirs at the fast corner. Hold on
  both passes flat (`doc/budgets.rst`, Closing on the revised set). The
  budgets are not revised again.
- The top's register skew on the fourth route passes with 12 ps to spare at
  the slow corner.
- The partitions' Liberty views give every arc its late figure, with fixed
  setup, hold and insertion figures taken at the partition's own input
  drive. The top's hold repairs scale the partitions' early delays by 0.88,
  and its slew repair aims at 0.6 ns so that the views stay near their
  conditions (`runs/top_fourth_route.rst`).
- The routed top's own sign-off run (before the ECO) has no DRC or LVS
  figure. Its deck was stopped after 90 minutes, and the layout after the ECO
  was checked whole in its place.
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
