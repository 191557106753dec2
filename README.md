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

![pcl_top, sixth route, after its ECO](runs/pcl_top_sixth_route.png)

The routed partition is in `runs/pcl_lookup_route.png`, and the top's third,
fourth and fifth routes in `runs/pcl_top_route.png`,
`runs/pcl_top_fourth_route.png` and `runs/pcl_top_fifth_route.png`.

Both levels are routed to GDS, and the routed top is repaired by a scripted
ECO (`make eco-top`). The partition's whole sign-off run gives SIGNOFF PASS
on its fourth route, with the locked outline goal. On the top's sixth route
every sign-off check but DRC and the record of figures passes, before and
after the ECO, with the routed top's hold miss before the ECO on the pending
list. The DRC is not complete. The top now has fewer than 10,000 cells, so the tool runs
the kit's extra rule files on it, and two of them (extra0 and extra4) run
flat on one thread and have not finished on the top in any run. The design
is therefore not signed off (`runs/signoff_sixth.rst`). The fifth route,
with the extra rules left out, gave SIGNOFF PASS after its ECO
(`runs/signoff_top_fifth.rst`).

Flat timing on the sixth route (`runs/top_sixth_route.rst`) meets setup and
hold at both corners on every instance, and all 40 pin groups are within the
one partition constraint set at both corners. The east strip's clock came
later flat than its placement estimate, so each of its loads on
`u_lookup3`'s bus outputs has a delay cell in front of it.

The sign-off tool's antenna check reads each level alone and cannot see a
net that crosses a partition's edge: the partition's abstract has no antenna
figures, so the top does not check the gates behind a partition's inputs,
and the partition does not see the top's metal. Both sides are protected by
diodes, one beside each partition input pin inside the partition and one
beside each top gate that a partition drives. The stand-in is the project's
own check `top_crossing_antenna` in `make targets`: the kit's antenna deck,
with its diode credit taken layer by layer, on the assembled top GDS. On the
sixth route no transistor gate is over the rule. Two gates of one reset
buffer inside the partition, on a net that does not cross the edge, reach a
ratio of 200.6 against the limit of 200, and stand under the stricter copy's
allowance of 220.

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

At 50% utilization the partition's 234,907 um² of routed cells (fourth
route) would need about 470,000 um² of free core. Of the macro arrangements
compared in the specification, flat and upright, the one that keeps the die
near 3 to 1 and comes closest turns SRAM B upright and reaches 41.1% with
room for its pins. It is not adopted, so the partition stays at 32.2%.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +0.358 ns; top after ECO, sixth route +0.871 ns; flat, sixth route +0.998 ns | sign-off runs, flat timing |
| hold, every corner | 50 ps uncertainty | partition +0.023 ns; top after ECO, sixth route +0.077 ns; flat, sixth route +0.137 ns slow and +0.018 ns fast | sign-off runs, flat timing |
| port budgets, one constraint set for four instances | derived, revised once, confirmed by flat timing | revised set, sixth route: 40 of 40 pin groups at both corners | flat timing, `doc/budgets.rst` |
| DRC and LVS | no marker, no waiver | partition 0 markers, LVS clean; top, sixth route: LVS clean before and after the ECO; before the ECO the kit's main rule files and four of its six extra rule files 0 markers, two extra rule files unfinished; after the ECO DRC not run (open) | sign-off runs |
| antenna | the kit's rules | partition clean; top before and after ECO clean; assembled top GDS, stricter copy of the kit's deck: 0 gates over, 2 at 200.6 inside the partition (standing up to 220) | sign-off runs, `make targets` |
| pin slew | the Liberty limits | partition clean; top after ECO clean | sign-off runs |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | both modes timed at every corner | sign-off runs |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench |
| bus latency | exactly 6 cycles | 6 | testbench |
| outline | about 3 to 1, frozen at RTL freeze | 6970 x 2170 um, 3.21 to 1; die-area goals pass at both levels | `make targets`, sign-off runs |
| partition utilization | 50% at RTL freeze | 32.2% (open, see RTL freeze) | `make targets` |
| channels between instances | at most 40 um | 30.24 um | `make targets` |
| routing layers | Metal5 in the partition, TopMetal1 at the top | partition none above Metal5, top none above TopMetal1 | sign-off runs |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.105%; top after ECO 0.039% | sign-off runs |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 markers | `make targets` |
| clock insertion and skew | own bars: skew 0.5 ns, insertion 2.5 ns partition, 6.0 ns top | partition 1.85 ns, 0.23 ns; top, sixth route 4.54 ns, skew 0.433 ns (0.178 ns at the fast corner) | `make targets`, slow corner |
| scan | full scan, chains stitched by location | 4 x 441 in the partition, 4 x 1764 through the partitions, 968 and 468 at the top; every chain shifts on the routed netlists of the sixth route | `make scan-shift-final` |
| reset | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | partition 100% and 99.3%, top 99.3% and 98.8% | `make check` |
| cells | about 15,000 partition, 10,000 top | 13,021 in the partition, 8,977 at the top after its ECO (standard cells, fill excluded) | sign-off runs |

Figures marked sign-off come from the sign-off tool's runs on the routed
layouts, with extracted parasitics, and the SRAM figures rest on the kit's
Liberty models. The figures of the partition's fourth route and the top's
sixth route come from the runs of commit d07c62d
(`runs/signoff_sixth.rst`). The run records are in `runs/`.

## Open items

- Partition utilization is 32.2% against 50% (see RTL freeze).
- The sign-off tool cannot see antennas across the partition edge. The
  project's own check stands in for it (see above). Two gates at 200.6
  stand under its allowance of 220.
- The top's DRC is incomplete. The kit's extra rule files extra0 and extra4
  have not finished on the top (`signoff/pending`, reason starting with
  `tool:`), and no own check stands in for them.
- The routed top before its ECO (`signoff/pcl_top.toml`) keeps a hold miss
  of 0.007 ns at the fast corner, which the ECO mends. It stands in
  `signoff/pending`.
- The partitions' Liberty views give every arc its late figure, with fixed
  setup, hold and insertion figures taken at the partition's own input
  drive. The top's hold repairs scale the partitions' early delays by 0.88,
  and its slew repair aims at 0.6 ns so that the views stay near their
  conditions (`runs/top_fourth_route.rst`).
- The top's clock matching runs on placement estimates, which do not see
  coupling. The east strip's clock came about 0.27 ns later flat than
  estimated on the fifth route, which the bus delay cells now cover, and
  `u_lookup1`'s test inputs pass their early bound at the fast corner by
  0.020 ns (`runs/top_sixth_route.rst`).
- The bus band is 360 um, twice the plan's 180 um (see the partition
  placement record).
- The top's figures in `runs/signoff.csv` are still the fifth route's,
  since neither top run of the sixth reached its record. A run of the top
  without `--record` fails the record check until they are written again.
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
  insertion and skew, TopMetal2 spacing, antennas on the assembled top GDS,
  clock-path slew). Each own check also has a negative run on a broken
  input. It takes hours and runs outside CI. `SIGNOFF_JOBS` sets the sign-off
  tool's jobs and `SIGNOFF_ARGS=--record` writes its figures to
  `runs/signoff.csv`.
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
